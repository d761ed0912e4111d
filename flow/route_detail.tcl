set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/4_1_grt.odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
set reports $::env(FLOW_DIR)/reports

if {![grt::have_routes]} {
  utl::error FLW 40 "4_1_grt.odb holds no global routes"
}

# EDGE FENCES
# Left alone, the router leaves the 0.38 um met4 pins on the SRAM's long sides
# along the macro edge in met4, which shorts the next pin or comes too close to
# the macro's obstruction. A met4 blockage outside each long side, open around
# every connected pin, leaves a via3 in the pin as the only way in. The
# blockages stand for no metal and are removed before the database is written.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set fence_width [expr {round($::env(EDGE_FENCE_WIDTH) * $dbu)}]
set fence_gap [expr {round($::env(EDGE_FENCE_GAP) * $dbu)}]
set fences {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] {
    set pins 0
    set gaps {}
    foreach iterm [$inst getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "met4" || [$rect dx] <= [$rect dy]} continue
        if {[$rect xMin] != $edge && [$rect xMax] != $edge} continue
        incr pins
        if {[$iterm getNet] eq "NULL"} continue
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lappend gaps [list [expr {$centre - $fence_gap}] [expr {$centre + $fence_gap}]]
      }
    }
    if {!$pins} continue
    if {$edge == [$box xMin]} {
      set x0 [expr {$edge - $fence_width}]
      set x1 $edge
    } else {
      set x0 $edge
      set x1 [expr {$edge + $fence_width}]
    }
    set y [$box yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap low high
      if {$low > $y} {
        lappend fences [odb::dbObstruction_create $block $met4 $x0 $y $x1 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$box yMax]} {
      lappend fences [odb::dbObstruction_create $block $met4 $x0 $y $x1 [$box yMax]]
    }
  }
}
puts "[llength $fences] met4 fences along the macro edges"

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
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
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
check_placement -verbose -report_file_name $reports/4_route_check.rpt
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
