set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# HARD BLOCKAGES
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DRIVE STRENGTHS
# Pairs of buffer and the largest load it takes, in pF at ss.
set drivers {}
foreach {cell load} $::env(SRAM_PIN_BUFFERS) {
  if {[get_lib_cells */$cell] eq ""} {
    utl::error FLW 60 "SRAM pin buffer $cell is in no Liberty library"
  }
  lappend drivers [list $cell [expr {$load * 1e-12}]]
}
set drivers [lsort -real -index 1 $drivers]
proc driver_for {load} {
  foreach pair $::drivers {
    if {$load <= [lindex $pair 1]} { return [lindex $pair 0] }
  }
  return [lindex $::drivers end 0]
}

proc pin_side {inst_box pin_box} {
  if {[$pin_box yMax] >= [$inst_box yMax]} { return N }
  if {[$pin_box yMin] <= [$inst_box yMin]} { return S }
  if {[$pin_box xMin] <= [$inst_box xMin]} { return W }
  if {[$pin_box xMax] >= [$inst_box xMax]} { return E }
  return ""
}

# Lower-left corner, in DBU, for a cell of the given size beside a pin: just
# outside the hard blockage along the macro edge, centred on the pin.
proc spot_beside {side inst_box pin_box width height} {
  global hard_blockages halo
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  switch $side {
    E { set edge [expr {[$inst_box xMax] + $halo}]; set probe [list [expr {[$inst_box xMax] + 1}] $y] }
    W { set edge [expr {[$inst_box xMin] - $halo}]; set probe [list [expr {[$inst_box xMin] - 1}] $y] }
    N { set edge [expr {[$inst_box yMax] + $halo}]; set probe [list $x [expr {[$inst_box yMax] + 1}]] }
    S { set edge [expr {[$inst_box yMin] - $halo}]; set probe [list $x [expr {[$inst_box yMin] - 1}]] }
  }
  lassign $probe px py
  foreach box $hard_blockages {
    lassign $box x0 y0 x1 y1
    if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
    switch $side {
      E { set edge [expr {max($edge, $x1)}] }
      W { set edge [expr {min($edge, $x0)}] }
      N { set edge [expr {max($edge, $y1)}] }
      S { set edge [expr {min($edge, $y0)}] }
    }
  }
  switch $side {
    E { return [list $edge [expr {$y - $height / 2}]] }
    W { return [list [expr {$edge - $width}] [expr {$y - $height / 2}]] }
    N { return [list [expr {$x - $width / 2}] $edge] }
    S { return [list [expr {$x - $width / 2}] [expr {$edge - $height}]] }
  }
}

proc clean_name {text} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $text _] _]
}

# SRAM PINS
# The tree builder owns the clock pins. A tied pin gets a tie cell of its
# own beside it, since a buffer there would only repeat the constant.
set first [lindex $drivers 0 0]
set first_master [[ord::get_db] findMaster $first]
set tie_master [[ord::get_db] findMaster $::env(TIE_CELL)]
set placed {}
set ties {}
set old_ties {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set clocks {}
  foreach port [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    if {[get_property $port is_clock]} { lappend clocks [get_name $port] }
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in $clocks} continue
    set side [pin_side $inst_box [$iterm getBBox]]
    if {$side eq ""} {
      utl::error FLW 61 "[$iterm getName] lies on no edge of its macro"
    }
    set name [clean_name [$inst getName]_$pin]

    if {[$iterm isInputSignal]} {
      set tie_port ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_master} {
          set tie_port [[$other getMTerm] getName]
          lappend old_ties [$other getInst]
        }
      }
      if {$tie_port ne ""} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_tie_net]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm $tie_port] connect $tie_net
        lassign [spot_beside $side $inst_box [$iterm getBBox] [$tie_master getWidth] [$tie_master getHeight]] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ties [list $tie $side $inst_box [$iterm getBBox] $tie_net 0]
        continue
      }
      set load_pins [get_pins [$iterm getName]]
    } else {
      set load_pins {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend load_pins [get_pins [$other getName]] }
      }
      if {![llength $load_pins]} continue
    }

    lassign [spot_beside $side $inst_box [$iterm getBBox] [$first_master getWidth] [$first_master getHeight]] x y
    set created [insert_buffer -buffer_cell $first -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_driver -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $created]]
    if {$buffer eq "NULL"} {
      utl::error FLW 62 "insert_buffer left no driver for [$iterm getName]"
    }
    lappend placed [list $buffer $side $inst_box [$iterm getBBox] [$iterm getNet] [$iterm isOutputSignal]]
  }
}
if {!$macros} {
  utl::error FLW 63 "no macro in the design"
}

# Tie cells left without a load go.
foreach tie [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {!$loads} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
}

# Each buffer is sized for the load it sees on placement parasitics, then
# put back beside its pin for the new width.
estimate_parasitics -placement
set scene [sta::find_scene ss]
set sizes {}
foreach entry $placed {
  lassign $entry buffer side inst_box pin_box short_net
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  set load [[get_nets [$output getName]] capacitance $scene max]
  set cell [driver_for $load]
  if {$cell ne $first} {
    replace_cell [$buffer getName] [lindex [get_lib_cells */$cell] 0]
  }
  dict incr sizes $cell
  set master [$buffer getMaster]
  lassign [spot_beside $side $inst_box $pin_box [$master getWidth] [$master getHeight]] x y
  $buffer setLocation $x $y
}

# LEGALIZATION
# Drivers are held FIRM and their nets at the SRAM pins are dont_touch. A
# dout1 buffer is dont_touch as well, because an upsized FIRM cell can leave
# its row. Input buffers stay free to avoid RSZ-3006 in repair_design.
# global_connect skips dont_touch cells, so it runs first.
detailed_placement
global_connect
set distance 0
foreach entry [concat $placed $ties] {
  lassign $entry driver side inst_box pin_box short_net held
  $driver setPlacementStatus FIRM
  $short_net setDoNotTouch 1
  $driver setDoNotTouch $held
  set box [$driver getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
  set distance [expr {max($distance, $dx + $dy)}]
}
set summary [join [lmap {cell count} $sizes {string cat "$count $cell"}] ", "]
puts [format "sram pins: %d buffers (%s), %d tie cells, farthest driver %.2f um from its pin" \
  [llength $placed] $summary [llength $ties] [expr {double($distance) / $dbu}]]
