set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Every net without wire is routed again here, around the kept wires, and
# its guides replace those of the repair's incremental route, which reports
# no congestion. The insertion's own congestion rounds route several times
# in one session: in r28 they read overflow 4 where a fresh session on the
# same database read 0.
set report $::env(FLOW_DIR)/reports/$::env(STAGE)_congestion.rpt
file delete -force $report
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $report -verbose
write_db $::env(FLOW_DIR)/$::env(STAGE).odb
