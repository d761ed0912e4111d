# CLOCK LOAD SPLIT
# A driver's loads are split in two halves along the longer side, each behind
# a largest clock buffer at its centre, so that both drive and wire shrink.
proc split_clock_loads {driver prefix counter {loads {}}} {
  set largest [lindex $::env(CTS_BUFFERS) end]
  if {![llength $loads]} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
  }
  set points [lmap load $loads {
    set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
    list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {([llength $points] + 1) / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {![llength $part]} continue
    set x 0.0
    set y 0.0
    foreach point $part {
      set x [expr {$x + [lindex $point 1] / double([llength $part]) / $dbu}]
      set y [expr {$y + [lindex $point 2] / double([llength $part]) / $dbu}]
    }
    set name ${prefix}_[incr ::$counter]
    insert_buffer -buffer_cell $largest -load_pins [lmap point $part { lindex $point 0 }] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr added
  }
  return $added
}

# LEAF SLEW
# The clock pin limit is 150 ps at tt, about 300 ps at ss for these cells.
# A leaf driver whose worst sink is over CTS_LEAF_SLEW at ss is taken to the
# next clock buffer size, and a gate or a largest buffer gets a buffer of
# the largest size between it and its sinks.
proc repair_leaf_slew {{resize 1}} {
  set sizes $::env(CTS_BUFFERS)
  set worst {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![dict exists $worst $driver] || $slew > [lindex [dict get $worst $driver] 0]} {
      dict set worst $driver [list $slew $pin]
    }
  }
  # Buffers go in before any resize: a resize leaves the estimate stale,
  # which stops insert_buffer (EST-0104).
  set resized {}
  set buffered 0
  dict for {driver entry} $worst {
    if {[lindex $entry 0] <= $::env(CTS_LEAF_SLEW)} continue
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set index [lsearch -exact $sizes $master]
    if {$resize && $index >= 0 && $index < [llength $sizes] - 1} {
      lappend resized [list $cell [lindex $sizes [expr {$index + 1}]]]
      continue
    }
    # Largest buffers, gates, delay cells and, without resize, every driver
    # keep their master; their sinks are split.
    incr buffered [split_clock_loads $driver clkleaf leaf_buffers]
  }
  # A resized cell may be held FIRM outside a band; it is freed so that the
  # caller's legalization can make room for its new width.
  foreach entry $resized {
    replace_cell {*}$entry
    [sta::sta_to_db_inst [lindex $entry 0]] setPlacementStatus PLACED
  }
  puts "leaf slew: [llength $resized] drivers resized, $buffered buffered"
  return [expr {[llength $resized] + $buffered}]
}

# ROUTED CLOCK NET SLEW
# On extracted parasitics a clock net whose detailed route left met3 and met4
# can be far slower than its estimate: in r10 clktop_clk_sample_7_net12991
# (four tree buffers and 38 clock gates) ran 1.6 mm on met1 and met2 and
# reached the gates at 1.04 ns at ss, over the 1.0 ns limit. A clock net
# with an input pin over LIMIT at ss has its loads split as above.
# A register clock pin of a flip-flop (the tt limit's pins) counts over
# REGISTER_LIMIT at ss.
proc slow_clock_drivers {limit register_limit} {
  set worst {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $register_limit} continue
    if {$slew <= $limit && !([get_property $pin is_register_clock]
        && ![[[sta::sta_to_db_pin $pin] getInst] isBlock])} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver [get_full_name $driver]
    if {![dict exists $worst $driver] || $slew > [dict get $worst $driver]} {
      dict set worst $driver $slew
    }
  }
  return $worst
}

# A net that feeds both sinks and cells passing the clock on (buffers, delay
# cells, clock gates) has only its sinks split, when no passing cell is over
# LIMIT: the new buffers' nets are then leaves, and the one trunk that the
# split changes is the driver's own net (in r19b splitting all loads made 4
# trunk nets of 25 to 32 pins, which took 135 met1/met2 segments).
proc passes_clock {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc repair_clock_net_slew {limit register_limit} {
  set added 0
  dict for {driver slew} [slow_clock_drivers $limit $register_limit] {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    set sinks {}
    set slow_passing 0
    foreach load $loads {
      if {![passes_clock $load]} {
        lappend sinks $load
      } elseif {[get_property $load slew_max] > $limit} {
        set slow_passing 1
      }
    }
    if {$slow_passing || [llength $sinks] < 2 || [llength $sinks] == [llength $loads]} {
      set sinks {}
    }
    puts [format "clock net slew: %.3f ns at ss behind %s, %s split" $slew $driver \
      [expr {[llength $sinks] ? "[llength $sinks] sinks of [llength $loads] loads" : "loads"}]]
    incr added [split_clock_loads $driver clkslew clock_slew_buffers $sinks]
  }
  return $added
}

# LEAF BALANCING
# Registers behind a clock gate arrive later than free ones under the same
# tap, and the taps' subtrees differ in depth. Every leaf driver whose sinks
# arrive early gets delay buffers ahead of its input, up to a high
# percentile of the arrivals.
proc leaf_groups {clock} {
  set groups {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend groups [get_full_name $driver] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}

# A driver whose net feeds only sinks is delayed at its input, so that the
# tree's own buffer still drives the sinks. Where the net also feeds further
# buffers, the delay goes between the net and the sinks alone.
proc balance_leaves {clock} {
  set groups [leaf_groups $clock]
  # The target is set once, on the first pass, so that later passes only
  # fill what the first one left.
  if {![info exists ::balance_target($clock)]} {
    set arrivals [lsort -real [lmap entry [concat {*}[dict values $groups]] {lindex $entry 1}]]
    set index [expr {int($::env(CTS_BALANCE_QUANTILE) * ([llength $arrivals] - 1))}]
    set ::balance_target($clock) [lindex $arrivals $index]
  }
  set target $::balance_target($clock)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  dict for {driver entries} $groups {
    set sinks [lmap entry $entries {lindex $entry 0}]
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
    set missing [expr {$target - $sum / [llength $entries]}]
    set cell [get_cells -of_objects [get_pins $driver]]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    set mixed [expr {[llength $loads] != [llength $sinks]}]
    # Delay cells take the bulk and a clock buffer the rest; where the delay
    # drives the sinks themselves the clock buffer is always last, for slew.
    set coarse [expr {int(floor(($missing + $::env(CTS_TRIM_STEP) / 2) / $::env(CTS_DELAY_STEP)))}]
    set rest [expr {$missing - $coarse * $::env(CTS_DELAY_STEP)}]
    set trim [expr {$rest > $::env(CTS_TRIM_STEP) / 2 || ($mixed && $coarse > 0)}]
    if {$coarse < 0 || $coarse + $trim == 0} continue
    if {$mixed} {
      set input $sinks
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $input] > 1} {
        set input [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
      }
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set masters [lrepeat $coarse $::env(CTS_DELAY_BUFFER)]
    if {$trim} { lappend masters $::env(CTS_TRIM_BUFFER) }
    foreach master $masters {
      # Without explicit names insert_buffer crashes here.
      set name clkdelay_${clock}_[incr ::delay_buffers]
      insert_buffer -buffer_cell $master -load_pins $input \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  puts [format "%s: target %.3f ns at ss, %d delay cells added" $clock $target $added]
}

