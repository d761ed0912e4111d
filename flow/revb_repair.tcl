set flow [file dirname [info script]]
source $flow/corners.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $::env(FLOW_DIR)/$eco_in.odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# PARASITICS
# Round 0 repairs the inserted cones before any detailed route, on the global
# route that the insertion left, and flow/revb_eco.sh then reports its timing
# at global route. On placement estimates it could not see the nets that the
# global route lays around the kept wires: in a trial on a routed start it
# left -7.416 ns at global route (a nand3_1 driving 0.19 pF of detoured wire
# at 4.41 ns). The resizer keeps its own incremental global route while it
# repairs on these estimates; with a second one opened around it,
# repair_design stopped on GRT-0183 (heap underflow). Later rounds read each
# corner's extraction of their input.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set parasitics_flag [expr {$::env(ECO_ROUND) == 0 ? "-global_routing" : "-placement"}]
if {$::env(ECO_ROUND) == 0} {
  estimate_parasitics -global_routing
} else {
  read_spef -corner ss $::env(FLOW_DIR)/${eco_in}_ss.spef
  read_spef -corner ff $::env(FLOW_DIR)/${eco_in}_ff.spef
}

proc worst_slacks {} {
  set slacks [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  lappend slacks [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $slacks
}
set before [worst_slacks]
set parasitics [expr {$::env(ECO_ROUND) == 0 ? "global route estimates" : "extracted"}]
puts [format "revb: before repair ($parasitics) setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "revb: before repair $slew_pins pins over the slew limit, $cap_pins over the capacitance limit"

if {$::env(ECO_ROUND) > 1 && $slew_pins == 0 && $cap_pins == 0 && [lindex $before 0] >= 0 \
      && [lindex $before 1] >= 0 && [lindex $before 2] >= 0} {
  set handle [open $reports/${eco_out}_repair.rpt w]
  puts $handle [format "before repair, $parasitics $eco_in: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
  puts $handle "pins over the slew limit: 0, over the capacitance limit: 0"
  puts $handle "nothing to repair"
  close $handle
  remove_fillers
  close [open $reports/${eco_out}_nets.txt w]
  write_db $::env(FLOW_DIR)/${eco_out}_repair.odb
  exit 4
}

# FROZEN OBJECTS
# Every net whose connections the ECO left alone is dont_touch, and so is
# every start cell without a pin on a changed net, so the repair can only
# size and buffer revision B's cells and the changed nets. Start cells on a
# changed net (the cones' registers and the other loads of their nets) stay
# free, because repair_design stops with RSZ-3006 where a buffer must go
# before a dont_touch load. They are locked like every start cell, and any
# new size is taken back below.
set handle [open $reports/revb_kept.txt]
set start_cells {}
set frozen_nets {}
while {[gets $handle line] >= 0} {
  # Names hold escaped brackets, so the line is not read as a Tcl list.
  regexp {^(\S+) (.*)$} $line -> kind name
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 122 "start net $name is not in $eco_in"
    }
    $net setDoNotTouch 1
    lappend frozen_nets $net
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 121 "start cell $name is not in $eco_in"
    }
    lappend start_cells $inst
  }
}
close $handle
set frozen_cells {}
set start_masters {}
foreach inst $start_cells {
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      set free 1
      break
    }
  }
  if {$free} {
    dict set start_masters [$inst getName] [$inst getMaster]
  } else {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
puts "revb: [llength $frozen_cells] start cells and [llength $frozen_nets] nets dont_touch,\
  [dict size $start_masters] start cells on changed nets free"

# START REGISTER SIZES
# A start register keeps its master, since a larger one would overlap its
# neighbours. With the larger flip-flops free, repair_design sized up the
# lane registers that drive the new cones, their old sizes were taken back,
# and in r27 three of their nets stayed over the 1.0 ns slew limit at ss
# (1.02 to 1.10 ns) through every round. With every flip-flop and latch
# master dont_use during the repair, it buffers those nets instead (on r27's
# round 1 database: 5 buffers in 7 nets, no start cell resized).
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__df* */sky130_fd_sc_hd__edf*
  */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dl* */sky130_fd_sc_hd__sdl*}]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [net_pins $net]
}

# REPAIR
if {$::env(ECO_ROUND) > 0} {
  remove_fillers
  global_route -start_incremental
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE)

# DETOURED NETS
# As in the frozen flow's rounds, a net still over its slew limit on the
# extracted parasitics gets a buffer beside its driver. Only nets that may
# change are taken.
set detour_nets {}
set violators $reports/${eco_out}_slew.rpt
report_check_types -max_slew -violators > $violators
set handle [open $violators]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  if {[catch {get_pins $pin_name} pin] || $pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  dict set detour_nets $name [lindex $drivers 0]
}
close $handle
set dbu [$block getDbUnitsPerMicron]
set detour_buffers 0
dict for {name driver} $detour_nets {
  set box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer revb$::env(ECO_ROUND)_detour_[incr detour_buffers]
  insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net [get_nets $name] -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net
  puts "revb: $name over the slew limit after repair_design, buffered beside [get_full_name $driver]"
}
# Buffer removal could take out a start buffer on a changed net.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics $parasitics_flag
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)

# START CELL SIZES
set restored 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {[$inst getMaster] ne $master} {
    puts "revb: $name resized to [[$inst getMaster] getName] by the repair, [$master getName] restored"
    $inst swapMaster $master
    incr restored
  }
}

# LEGALIZATION
# Start cells are locked, so only revision B's cells move. In round 0 the
# incremental global route opens here and routes what legalization moves.
if {$::env(ECO_ROUND) == 0} {
  global_route -start_incremental
}
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
if {$::env(ECO_ROUND) > 0} {
  set after [worst_slacks]
  puts [format "revb: after repair (placement estimates) setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$after]
}

# STALE WIRES
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
  if {[$net isDoNotTouch]} {
    utl::error FLW 123 "the repair changed the pins of dont_touch net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -allow_congestion
puts "revb: [llength $rerouted] nets to route again"
# Round 0's result is timed at global route in a session of its own by
# flow/revb_eco.sh. In this session, after the repair, the same estimate read
# a hold WNS 45 ps lower in a trial than a fresh session did on the written
# database, so no figure is taken from here.

# The flags are cleared, so the database carries no dont_touch into the finish.
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# OUTPUTS
set handle [open $reports/${eco_out}_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
set handle [open $reports/${eco_out}_repair.rpt w]
puts $handle [format "before repair, $parasitics $eco_in: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
puts $handle "pins over the slew limit: $slew_pins, over the capacitance limit: $cap_pins"
if {$::env(ECO_ROUND) > 0} {
  puts $handle [format "after repair, placement estimates: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$after]
} else {
  puts $handle "after repair: timed at global route in a session of its own, ${eco_out}_repair_func_timing.rpt and ${eco_out}_repair_shift_timing.rpt"
}
puts $handle "nets over the slew limit after repair_design, buffered beside their driver: $detour_buffers"
puts $handle "start cells resized by the repair and restored: $restored"
dict for {name driver} $detour_nets {
  puts $handle "  $name ([get_full_name $driver])"
}
puts $handle "nets routed again: [llength $rerouted]"
close $handle
write_db $::env(FLOW_DIR)/${eco_out}_repair.odb
