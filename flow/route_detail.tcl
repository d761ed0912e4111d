set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/4_2_trunks.odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
source $flow/wire_type.tcl
set reports $::env(FLOW_DIR)/reports

if {![grt::have_routes]} {
  utl::error FLW 40 "4_2_trunks.odb holds no global routes"
}

# EDGE FENCES
source $flow/route_fences.tcl
set fences [edge_fences]

# DETAILED ROUTE
# The layer range comes from set_routing_layers in setup.tcl (met1 to met4);
# the met4 bands stay obstructions of the block.
set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/4_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]

proc route_violations {text} {
  set count ""
  foreach {line number} [regexp -all -inline -line {Number of violations = (\d+)} $text] {
    set count $number
  }
  if {$count eq ""} {
    utl::error FLW 41 "no violation count found in the detailed route output"
  }
  return $count
}

utl::teeStringBegin
detailed_route {*}$route_args
set violations [route_violations [utl::teeStringEnd]]

# ANTENNAS
# A round of diodes costs another detailed route, so there is one round.
for {set round 1} {$round <= 1} {incr round} {
  set antennas [check_antennas -report_file $reports/4_route_antenna.rpt]
  if {!$antennas} break
  puts "antenna round $round: $antennas nets"
  set before [instance_names]
  repair_antennas_beside_fixed $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_new_cells $before
  utl::teeStringBegin
  detailed_route {*}$route_args
  set violations [route_violations [utl::teeStringEnd]]
}
set antennas [check_antennas -report_file $reports/4_route_antenna.rpt]
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# FILL
# Plain fill cells hold only the rails, so they go in after routing.
filler_placement $::env(FILL_CELLS)
# Diodes of the antenna round go in beside routed cells without their
# padding (u_store.g_bank[0].u_bank.wr_data[9] in r10). The check is reported
# and the routed database still written, for the sign-off placement check
# and the DFM table to judge, rather than lost after the route.
if {[catch {check_placement -verbose -report_file_name $reports/4_route_check.rpt} message]} {
  utl::warn FLW 43 "placement check after fill: $message; see 4_route_check.rpt"
}
global_connect

# REPORTS
estimate_parasitics -global_routing
set stage 4_route
source $flow/reports.tcl
set handle [open $reports/4_route_drc_count.rpt w]
puts $handle "detailed route violations: $violations"
puts $handle "antenna violations (check_antennas, nets): $antennas"
close $handle

# The routed database is written even with violations left, so that the
# rest of the flow and the sign-off run show every remaining problem.
if {$violations > 0 || $antennas > 0} {
  utl::warn FLW 42 "detailed route ends with $violations violations and $antennas antenna nets"
}
write_db $::env(FLOW_DIR)/4_route.odb
