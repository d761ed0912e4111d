set flow [file dirname [info script]]
set_thread_count $::env(THREADS)
set eco_out $::env(ECO_OUT)
read_db $::env(FLOW_DIR)/${eco_out}_trunks.odb
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $flow/padding.tcl
source $flow/wire_type.tcl
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# DROPPED NETS
# Nets on which an earlier session stopped with DRT-1231 lose their wire
# here, so that they are routed from scratch along their guides. A global
# route in this session would give every net new guides (see eco_guides.py).
set handle [open $reports/${eco_out}_dropped.txt]
set dropped [split [string trim [read $handle]] \n]
close $handle
foreach line $dropped {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    utl::error FLW 85 "net [lindex $line 0] of ${eco_out}_dropped.txt is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $dropped]} {
  puts "eco: [llength $dropped] nets without pin access routed from scratch"
}
# The ECO's new and resized cells have no pin access yet, beside the routed
# database's own; see reset_pin_access.
reset_pin_access

# EDGE FENCES
source $flow/route_fences.tcl
set fences [edge_fences]

# DETAILED ROUTE
# Every net that kept its wire counts as routed, so the first passes route
# only the nets without one and the later passes work around the markers.
set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/${eco_out}_drc.rpt -verbose 1]

proc route_violations {text} {
  set count ""
  foreach {line number} [regexp -all -inline -line {Number of violations = (\d+)} $text] {
    set count $number
  }
  if {$count eq ""} {
    utl::error FLW 81 "no violation count found in the detailed route output"
  }
  return $count
}

# A pin without an access point (DRT-1231) stops the router. By then the
# router has taken every wire out of the database and puts them back only at
# its end, so this session must write nothing. The net is recorded and the
# session exits with code 3; the next one drops that net's wire.
proc route_or_retry {args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return [route_violations $text]
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    utl::error FLW 82 "detailed route stopped: $message"
  }
  # The message keeps the escapes of the instance name, as the database does.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 83 "detailed route stopped on $inst_name/$pin_name, which is on no net"
  }
  set handle [open $::env(FLOW_DIR)/reports/$::env(ECO_OUT)_dropped.txt a]
  puts $handle "[$net getName] [$inst getName]/$pin_name"
  close $handle
  puts "eco: no access point at [$inst getName]/$pin_name, net [$net getName] is routed from scratch next time"
  exit 3
}

set violations [route_or_retry {*}$route_args]

# ANTENNAS
# Up to ECO_ANTENNA_ROUNDS rounds of diodes, each routed in this session
# after a clean return of the router: one round left 3 of 19 nets in r10.
set antennas [check_antennas -report_file $reports/${eco_out}_antenna.rpt]
for {set round 1} {$antennas && $round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  puts "eco antenna round $round: $antennas nets"
  set before [instance_names]
  repair_antennas_beside_fixed $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_new_cells $before
  set violations [route_or_retry {*}$route_args]
  set antennas [check_antennas -report_file $reports/${eco_out}_antenna.rpt]
}
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# FILL
filler_placement $::env(FILL_CELLS)
# As after the route stage, a padding miss beside a new diode is reported,
# not fatal, so that the routed result is kept.
if {[catch {check_placement -verbose -report_file_name $reports/${eco_out}_check.rpt} message]} {
  utl::warn FLW 93 "placement check after fill: $message; see ${eco_out}_check.rpt"
}
global_connect

# OUTPUTS
# The database is written even with violations left; the check rule after
# this one fails on them.
set handle [open $reports/${eco_out}_route.rpt w]
puts $handle "detailed route violations: $violations"
puts $handle "antenna nets: $antennas"
close $handle
write_db $::env(FLOW_DIR)/$eco_out.odb
