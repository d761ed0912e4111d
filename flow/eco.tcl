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

# EXTRACTED PARASITICS
# Each corner was extracted from the round's input in a session of its own.
read_spef -corner ss $::env(FLOW_DIR)/${eco_in}_ss.spef
read_spef -corner ff $::env(FLOW_DIR)/${eco_in}_ff.spef

proc worst_slacks {} {
  set slacks [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  lappend slacks [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $slacks
}
set before [worst_slacks]
puts [format "eco: before repair setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
# Pins over their slew and capacitance limits at either corner, without margin.
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
source $flow/clock_balance.tcl
set slow_clocks [dict size [slow_clock_drivers $::env(ECO_CLOCK_SLEW) $::env(ECO_REG_CLOCK_SLEW)]]
puts "eco: before repair $slew_pins pins over the slew limit, $cap_pins over the capacitance limit,\
  $slow_clocks clock nets over the ECO clock slew"

# A later round repairs only what the routes of the round before broke: with
# nothing over a limit and no negative slack it changes nothing, and exits
# with code 4 so that flow/eco.sh keeps the round's input.
if {$::env(ECO_ROUND) > 1 && $slew_pins == 0 && $cap_pins == 0 && $slow_clocks == 0 && [lindex $before 0] >= 0 \
      && [lindex $before 1] >= 0 && [lindex $before 2] >= 0} {
  set handle [open $reports/${eco_out}_repair.rpt w]
  puts $handle [format "before repair, extracted $eco_in: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
  puts $handle "pins over the slew limit: 0, over the capacitance limit: 0, clock nets over the ECO clock slew: 0"
  puts $handle "nothing to repair"
  close $handle
  # flow/eco.sh may still route trunks again on it (see there), so the
  # round's input is written without fill, as after a repair.
  remove_fillers
  close [open $reports/${eco_out}_nets.txt w]
  write_db $::env(FLOW_DIR)/${eco_out}_repair.odb
  exit 4
}

# Every net's pins and places, to find the nets that the repair touches.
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
set old_masters {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
# Clock nets are not repaired by repair_design. One whose routed slew is
# over ECO_CLOCK_SLEW at ss, or over ECO_REG_CLOCK_SLEW at a flip-flop's
# clock pin, has its loads split behind two clock buffers.
set ::clock_slew_buffers 0
set clock_split [repair_clock_net_slew $::env(ECO_CLOCK_SLEW) $::env(ECO_REG_CLOCK_SLEW)]
# Routed nets into the SRAM inputs and from its outputs come out longer than
# their global routes, and long nets that the router laid on met1 and met2
# (r10: 1.66 mm from bank 0's dout1[11] driver, 1.15 ns at ss) are slower than
# their estimate, which repair_design uses to size its fix. Slew and
# capacitance are repaired with a margin, and every wire over REPAIR_MAX_WIRE
# is buffered whatever its estimate.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE)

# DETOURED NETS
# repair_design sizes its buffering on a Steiner estimate, so a net that the
# router laid round a full area stays over the limit: in the r13 trial
# `_31590_` (a22oi_4, the largest) drove 512 um of wire to one load 70 um
# away at 1.13 ns, and repair_design resized and buffered nothing. A net
# whose pin is still over its slew limit on the extracted parasitics gets an
# ECO_DETOUR_BUFFER beside its driver, which then drives the long wire.
set detour_nets {}
set violators $reports/${eco_out}_slew.rpt
report_check_types -max_slew -violators > $violators
set handle [open $violators]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  # A port's name is no pin's; an output port's net is that of its driver.
  if {[catch {get_pins $pin_name} pin] || $pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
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
  # A Verilog name may not start with a digit, as the stage names do.
  set buffer eco$::env(ECO_ROUND)_detour_[incr detour_buffers]
  insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net [get_nets $name] -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net
  puts "eco: $name over the slew limit after repair_design, buffered beside [get_full_name $driver]"
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Nets created by the repair have no parasitics in this session (EST-0027),
# so their new drivers were sized for no wire. In the r06 ECO trial a clkbuf_1 so chosen
# drove 0.14 pF of routed wire at 2.5 ns slew. One more repair_design on
# placement estimates, which cover every net, upsizes them.
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [worst_slacks]
puts [format "eco: after repair (placement estimates) setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$after]

# STALE WIRES
# A net whose pins changed or moved loses its wire and gets a global route,
# which is all that the detailed route in the next session routes again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $rerouted] nets to route again"

# OUTPUTS
set handle [open $reports/${eco_out}_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
set handle [open $reports/${eco_out}_repair.rpt w]
puts $handle [format "before repair, extracted $eco_in: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$before]
puts $handle "pins over the slew limit: $slew_pins, over the capacitance limit: $cap_pins,\
  clock nets over the ECO clock slew: $slow_clocks"
puts $handle [format "after repair, placement estimates: setup %.3f ns, hold %.3f ns, hold with scan free %.3f ns" {*}$after]
puts $handle "clock buffers added where a routed clock net was over $::env(ECO_CLOCK_SLEW) ns at ss\
  ($::env(ECO_REG_CLOCK_SLEW) ns at a flip-flop clock pin): $clock_split"
puts $handle "nets over the slew limit after repair_design, buffered beside their driver: $detour_buffers"
dict for {name driver} $detour_nets {
  puts $handle "  $name ([get_full_name $driver])"
}
puts $handle "nets routed again: [llength $rerouted]"
close $handle
write_db $::env(FLOW_DIR)/${eco_out}_repair.odb
