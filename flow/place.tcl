set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/2_2_scan.odb
source $flow/read_sdc.tcl
source $flow/setup.tcl

# SRAM PIN DRIVERS
source $flow/sram_pins.tcl
estimate_parasitics -placement

# SCAN PORT BUFFERS
# The chains are stitched after buffer_ports, so a scan port can meet its
# flop directly (scan_in[4] on a synchronizer's SCD pin in r09). Each such
# port gets a buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  set net [get_nets [[$bterm getNet] getName]]
  set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
  if {[llength $cells] == 1 && [get_property [get_lib_cells -of_objects $cells] is_buffer]} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$box xCenter])) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yCenter])) / double($dbu)}]
  insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net $net -location [list $x $y] \
    -buffer_name scan_port_[incr scan_port_buffers] -net_name scan_port_[set scan_port_buffers]_net
}
puts "[expr {[info exists scan_port_buffers] ? $scan_port_buffers : 0}] scan ports buffered"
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
