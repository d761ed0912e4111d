set flow [file dirname [info script]]
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set design $::env(DESIGN)

# One corner a session: with several loaded, the fast view gets the slow
# corner's clock-to-output.
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB_VIEW)
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The view is written from a copy of the functional SDC without
# set_driving_cell, which write_timing_model would count into every arc.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc $::env(FLOW_DIR)/7_liberty_${corner}.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "liberty $corner: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $::env(SDC_FILE)"
set ::env(SDC_FILE) $sdc
source $flow/read_sdc.tcl
if {[llength $::sdc_unmatched]} {
  utl::error FLW 70 "[llength $::sdc_unmatched] SDC objects match nothing in 6_final.odb"
}

# PARASITICS
read_spef $::env(SPEF)

# VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY_OUT)
set handle [open $::env(LIBERTY_OUT)]
set text [read $handle]
close $handle
set pins [regexp -all {\n\s*pin\s*\(} $text]
set buses [regexp -all {\n\s*bus\s*\(} $text]
puts "liberty $corner: $::env(LIBERTY_OUT), $pins pins and $buses buses"
if {$pins + $buses == 0} {
  utl::error FLW 71 "$::env(LIBERTY_OUT) holds no pin"
}
