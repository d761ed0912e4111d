# Global route estimate of an ECO stage's nets, written as SPEF for each
# corner (${SPEF_OUT}_ss.spef and ${SPEF_OUT}_ff.spef), for flow/revb_spef.py.
set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $::env(RC_TCL)
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT).spef
foreach corner {ss ff} {
  if {![file exists $::env(SPEF_OUT)_$corner.spef]} {
    utl::error FLW 131 "estimate_parasitics wrote no $::env(SPEF_OUT)_$corner.spef"
  }
}
