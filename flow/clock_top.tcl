proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spots only: a point inside a met4 band or a macro is moved to the
# nearer side, so that trunk wires can step vertically on met4 at each end.
proc clock_spot {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {12 * $dbu}]
  set core [$block getCoreArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met4"} continue
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance} {
      if {$x - [$box xMin] < [$box xMax] - $x && [$box xMin] - $clearance > [$core xMin]} {
        set x [expr {[$box xMin] - $clearance}]
      } else {
        set x [expr {[$box xMax] + $clearance}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
        && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$box xMin] - $clearance}] }
        1 { set x [expr {[$box xMax] + $clearance}] }
        2 { set y [expr {[$box yMin] - $clearance}] }
        3 { set y [expr {[$box yMax] + $clearance}] }
      }
    }
  }
  set x [expr {max([$core xMin] + $clearance, min([$core xMax] - $clearance, $x))}]
  set y [expr {max([$core yMin] + $clearance, min([$core yMax] - $clearance, $y))}]
  return [list $x $y]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

# One H-tree node: a buffer at the centre of its box driving either two
# children or, at the last level, the sinks inside the box.
# Buffers stand at every second level and at the taps; the levels between
# are plain wire branches of the same length.
proc top_buffer {clock x y sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clktop_${clock}_[incr ::clock_top_cells]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_TOP_BUFFER) \
    -load_pins [sta_pins $sinks] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net]]
  # The tree builder leaves alone a net driven by a cell of its own kind.
  $buffer setSourceType NETLIST
  set net [[$buffer findITerm X] getNet]
  $net setSigType CLOCK
  return $net
}

proc htree_node {clock box sinks level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  lassign [clock_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
  set span [expr {$::env(CTS_TAP_SPAN) * $dbu}]
  if {$x1 - $x0 <= $span && $y1 - $y0 <= $span} {
    # Clock gates stay on the branch above the tap, so that the gate stands
    # in for the tap buffer and gated registers sit at the depth of free ones.
    set registers {}
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] findMTerm GCLK] eq "NULL"} { lappend registers $sink }
    }
    if {[llength $registers]} {
      lappend ::clock_taps($clock) [top_buffer $clock $x $y $registers]
    }
    return
  }
  if {$level % 2 == 0} {
    top_buffer $clock $x $y $sinks
  }
  # Each half gets the sinks whose centre lies in it.
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 0
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 1
  }
  set low {}
  set high {}
  foreach sink $sinks {
    if {[lindex [iterm_centre $sink] $axis] < $middle} { lappend low $sink } else { lappend high $sink }
  }
  foreach half $halves part [list $low $high] {
    if {[llength $part]} { htree_node $clock $half $part [expr {$level + 1}] }
  }
}

proc build_clock_top {clock root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [clock_sinks $root_net]
  set xs [lmap sink $sinks { lindex [iterm_centre $sink] 0 }]
  set ys [lmap sink $sinks { lindex [iterm_centre $sink] 1 }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set ::clock_taps($clock) {}
  htree_node $clock $box $sinks 0

  # TRUNK
  # Repeaters from the port buffer to the H-tree root, every CTS_TRUNK_SPAN
  # along the horizontal then the vertical leg, placed from the root back.
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { set root $iterm }
  }
  set driver [$root_net getFirstOutput]
  lassign [iterm_centre $driver] start_x start_y
  lassign [iterm_centre $root] end_x end_y
  set step [expr {$::env(CTS_TRUNK_SPAN) * $dbu}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  set load $root
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$index * $length / ($count + 1)}]
    set horizontal [expr {abs($end_x - $start_x)}]
    if {$along <= $horizontal} {
      set x [expr {$start_x + ($end_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $horizontal)}]
    }
    lassign [clock_spot $x $y] x y
    set name clktrunk_${clock}_$index
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CTS_TOP_BUFFER) \
      -load_pins [sta_pins [list $load]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]]
    $buffer setSourceType NETLIST
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set load [$buffer findITerm A]
  }
  set ::clock_top_input($clock) [$root getNet]
  $root_net setSigType CLOCK
  puts [format "%s: H-tree over (%.0f %.0f) to (%.0f %.0f) um, %d taps, %d trunk repeaters" $clock \
    {*}[lmap value $box { expr {$value / double($dbu)} }] [llength $::clock_taps($clock)] $count]
}
