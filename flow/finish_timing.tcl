set flow [file dirname [info script]]
source $flow/corners.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $::env(FLOW_DIR)/$stage.odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $::env(RC_TCL)

# PARASITICS
# Placement and global route stages are estimated; the final stage reads
# the extracted SPEF of each corner, max RC at ss and min RC at ff.
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
  }
  default { utl::error FLW 30 "unknown parasitics source $::env(PARASITICS)" }
}

set reports $::env(FLOW_DIR)/reports
set prefix $reports/${stage}_$mode
set handle [open ${prefix}_timing.rpt w]
puts $handle "$stage, mode $mode ($::env(SDC_FILE)), parasitics $::env(PARASITICS)"
puts $handle ""

# SLACK PER PATH GROUP AND CORNER
proc group_slack {group delay scene} {
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list - - 0 0]
  }
  return [list [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]] \
    $failing [llength $ends]]
}

report_worst_slack -max > /dev/null
puts $handle [format "%-22s %-6s %-6s %10s %10s %8s %9s" group corner check wns_ns tns_ns failing endpoints]
set failures 0
foreach group [sta::path_group_names] {
  foreach scene {ss ff} {
    foreach {check delay} {setup max hold min} {
      lassign [group_slack $group $delay $scene] wns tns failing ends
      if {$ends == 0} continue
      incr failures $failing
      puts $handle [format "%-22s %-6s %-6s %10s %10s %8d %9d" $group $scene $check $wns $tns $failing $ends]
    }
  }
}
puts $handle ""
puts $handle "failing endpoints, all groups and corners: $failures"
puts $handle ""

# CLOCK TREE
# Latency is the arrival at the register clock pins; the SRAM clock pins are
# listed against the flops of their clock.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set srams {}
  foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_name $clocks] $name] < 0} continue
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  if {![llength $flops]} {
    puts $handle "$name: no register clock pins"
    continue
  }
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set values {}
    foreach pin $flops { lappend values [get_property $pin $property] }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $values]}]
    puts $handle [format "%-12s %-3s %5d flops latency min %.3f mean %.3f max %.3f, spread %.3f ns" \
      $name $corner [llength $values] [lindex $values 0] $mean [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    foreach pin $srams {
      set value [get_property $pin $property]
      puts $handle [format "%-12s %-3s   %-44s %.3f ns, %+.3f from the flop mean" \
        $name $corner [get_full_name $pin] $value [expr {$value - $mean}]]
    }
  }
}
puts $handle ""
close $handle

report_clock_skew -setup >> ${prefix}_timing.rpt
report_clock_skew -hold >> ${prefix}_timing.rpt
report_clock_latency -scenes ss >> ${prefix}_timing.rpt
report_clock_latency -scenes ff >> ${prefix}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_timing.rpt

# PATHS
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > ${prefix}_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  >> ${prefix}_paths.rpt

set handle [open ${prefix}_timing.rpt]
puts [read $handle]
close $handle
