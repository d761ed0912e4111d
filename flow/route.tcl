set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/3_cts.odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(FLOW_DIR)/reports

# CLOCK LAYERS
lassign [split $::env(CLOCK_LAYERS) -] bottom top
set stored [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set wanted [list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]]
if {$stored ne $wanted} {
  utl::error FLW 20 "clock layer range is levels $stored, expected $wanted ($::env(CLOCK_LAYERS))"
}

# Overflow is read back from the router's own congestion table, the last
# one printed.
proc route_overflow {text} {
  set overflow ""
  foreach {line total} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $text] {
    set overflow $total
  }
  if {$overflow eq ""} {
    utl::error FLW 21 "no congestion table found in the global route output"
  }
  return $overflow
}

# Legalization after the tree may have nudged clock cells back into a band.
source $flow/cts_bands.tcl
keep_clock_cells_out_of_bands

# GLOBAL ROUTE
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Trunk nets cross the bands on met3. They are not split by a buffer past a
# band: such splits unbalanced the H-tree and the local trees (runs r07 and
# r09), and global route had no overflow without them.
utl::teeStringBegin
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/4_1_grt_congestion.rpt -allow_congestion -verbose
set first_route [utl::teeStringEnd]
set first_overflow [route_overflow $first_route]
# Incremental routes print their congestion table only when verbose.
grt::set_verbose 1
puts "global route overflow: $first_overflow"

# CLOCK BALANCE ON GLOBAL ROUTES
# The leaves were balanced on placement estimates. The arrivals are measured
# again on the global routes, early leaf groups get more delay and the port
# budgets, which count from the mean arrival, are read again.
source $flow/clock_balance.tcl
estimate_parasitics -global_routing
report_clock_latency -scenes ss > $reports/4_1_grt_latency_pre_balance.rpt
global_route -start_incremental
# insert_buffer legalizes each new cell, which needs the legalizer's grid
# (without it the session stopped on SIGFPE in r09).
detailed_placement
set ::delay_buffers 1000000
set ::leaf_buffers 1000000
foreach clock [all_clocks] {
  balance_leaves [get_name $clock]
}
# A resize here leaves the global-route parasitics inconsistent for the
# repair below (EST-0104 in r09), so drivers are split rather than resized.
estimate_parasitics -global_routing
repair_leaf_slew 0
detailed_placement
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}
keep_clock_cells_out_of_bands
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
source $flow/read_sdc.tcl

# TIMING REPAIR ON GLOBAL ROUTES
# Slew and timing are repaired against the routed estimate; each round is
# legalized and its moved nets routed again. Slew and load are repaired
# with a margin, because the detailed routes of r06 came out up to 12%
# longer than their guides. Wires over REPAIR_MAX_WIRE are buffered whatever
# their estimate: the global router lays many long nets on met1 and met2, and
# in r10 such nets of 1.1 to 1.7 mm reached 1.15 ns at ss once routed.
utl::teeStringBegin
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
set timing_route [utl::teeStringEnd]

# ANTENNAS
# The SRAM view gives each input a gate area, so nets into the macros count.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} { incr count }
  }
  return $count
}
set diodes_before [diode_count]
# Diode insertion sets the gate beside each diode PLACED, which frees the
# SRAM pin drivers and clock trunk cells; they are held FIRM again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} { lappend held $inst }
}
utl::teeStringBegin
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
set diodes_added [expr {[diode_count] - $diodes_before}]
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# A net that one diode does not mend gets another in each pass (up to 20 on
# one net), and in r06 that load took 247 diode pins past the slew limit.
# Slew is repaired once more with the diodes in place.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose -report_file_name $reports/4_1_grt_check.rpt
set antenna_route [utl::teeStringEnd]
set antenna_counts [regexp -all -inline -line {Found (\d+) antenna violations} $antenna_route]
if {![llength $antenna_counts]} {
  utl::error FLW 23 "no antenna violation count found in the repair_antennas output"
}
set repair_route "$timing_route\n$antenna_route"
set overflow [route_overflow $repair_route]

# New buffers and diodes join the supply nets.
global_connect

# REPORTS
estimate_parasitics -global_routing
set stage 4_1_grt
source $flow/reports.tcl
set handle [open $reports/4_1_grt_overflow.rpt w]
puts $handle "global route overflow: $first_overflow after the first route, $overflow after repair"
puts $handle ""
foreach text [list $first_route $repair_route] {
  puts $handle [join [regexp -all -inline -line {^(?:Layer|[-]{20,}|li1|met[1-5]|Total)\s.*$} $text] \n]
  puts $handle ""
}
close $handle
set handle [open $reports/4_1_grt_antenna.rpt w]
puts $handle "ratio margin: $::env(ANTENNA_MARGIN)%"
puts $handle "diodes inserted: $diodes_added"
# Each pass counts before and after its jumpers, and nothing counts after the
# last pass.
puts $handle "violations counted per pass, before and after jumpers: [join [lmap {line count} $antenna_counts {set count}] {, }]"
close $handle
set picture $reports/4_1_grt.png
save_image -width 2400 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Tracks/* false} $picture

# GATE
# Detailed routing starts only without overflow and with timing nearly met.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set reasons {}
if {$overflow > 0} { lappend reasons "overflow $overflow" }
if {$setup < $::env(GRT_SETUP_FLOOR)} { lappend reasons [format "setup %.3f ns" $setup] }
if {$hold < $::env(GRT_HOLD_FLOOR)} { lappend reasons [format "hold %.3f ns" $hold] }
if {[llength $reasons]} {
  write_db $::env(FLOW_DIR)/4_1_grt_rejected.odb
  utl::error FLW 22 "global route rejected ([join $reasons {, }]); see 4_1_grt_overflow.rpt and 4_1_grt.png"
}
write_db $::env(FLOW_DIR)/4_1_grt.odb
