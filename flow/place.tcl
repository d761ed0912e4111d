set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/2_2_scan.odb
source $flow/read_sdc.tcl
source $flow/setup.tcl

# SRAM PIN DRIVERS
source $flow/sram_pins.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at ss and hold at ff, with a small hold margin, before
# the clock tree exists; both corners are loaded so each repair sees its worst.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_DIR)/reports/2_place_check.rpt

# New buffers join the supply nets.
global_connect

estimate_parasitics -placement
set stage 2_place
source $flow/reports.tcl
write_db $::env(FLOW_DIR)/2_place.odb
set picture $::env(FLOW_DIR)/reports/2_place.png
source $flow/picture.tcl
