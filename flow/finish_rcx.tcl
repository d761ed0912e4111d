set_thread_count $::env(THREADS)
set stage $::env(RCX_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
set corner $::env(CORNER)
set spef $::env(SPEF)
file delete -force $spef

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr routed
}
# A database from placement, used to try these scripts, has no wires.
# OpenRCX writes no SPEF for it, and the timing that reads the SPEF stops.
if {$routed == 0} {
  utl::warn FLW 60 "$stage.odb holds no routed signal net, so no SPEF is written for $corner"
} else {
  # EXTRACTION
  # One corner a session: the rules file holds a single model, and this
  # session never writes the database back.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # Every routed signal net must come back as a D_NET.
  if {![file exists $spef]} {
    utl::error FLW 61 "extraction wrote no $spef"
  }
  set annotated 0
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr annotated }
  }
  close $handle
  puts "rcx $corner: $annotated D_NET entries for $routed routed signal nets in $spef"
  if {$annotated < $routed} {
    utl::error FLW 62 "$spef has $annotated nets of the $routed routed signal nets"
  }
}
