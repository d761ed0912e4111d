# set_wire_type on a small wire of every op that the router writes (path,
# point, tech via, rectangle, iterm, junction): laid as FIXED it must read as
# FIXED with the same stream but for the type bits, and laid as ROUTED again
# it must equal the original stream. same_stream must refuse a stream whose
# data differ.
source [file join [file dirname [info script]] .. .. flow wire_type.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_type_test]
set master [$db findMaster sky130_fd_sc_hd__buf_1]
set a [odb::dbInst_create $block $master a]
$a setLocation 0 0
$a setPlacementStatus PLACED
set b [odb::dbInst_create $block $master b]
$b setLocation 20000 0
$b setPlacementStatus PLACED
set net [odb::dbNet_create $block n1]
[$a findITerm X] connect $net
[$b findITerm A] connect $net

set met1 [$tech findLayer met1]
set via [$tech findVia M1M2_PR]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met1 ROUTED
$encoder addPoint 1500 1000
$encoder addITerm [$a findITerm X]
set junction [$encoder addPoint 5000 1000]
$encoder addTechVia $via
$encoder addPoint 5000 3000
$encoder addPoint 20500 3000
$encoder addRect -100 -100 100 100
$encoder newPath $junction ROUTED
$encoder addPoint 5000 400
$encoder addPoint 20500 400 70
$encoder addITerm [$b findITerm A]
$encoder end

set failures 0
proc expect {what condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr ::failures
  }
}
set original [wire_type::raw [$net getWire]]
expect "test wire starts ROUTED" {[wire_type $net] eq "ROUTED"}
set_wire_type $net FIXED
set fixed [wire_type::raw [$net getWire]]
expect "laid as FIXED reads FIXED" {[wire_type $net] eq "FIXED"}
expect "FIXED stream differs from the original" {$fixed ne $original}
expect "FIXED stream equal but for type bits" {[wire_type::same_stream $original $fixed]}
set_wire_type $net ROUTED
expect "laid as ROUTED again equals the original" {[wire_type::raw [$net getWire]] eq $original}

# Bad inputs: a changed coordinate and a dropped op.
set changed [lreplace $original 2 2 [list [lindex $original 2 0] [expr {[lindex $original 2 1] + 10}]]]
expect "same_stream refuses a changed coordinate" {![wire_type::same_stream $original $changed]}
expect "same_stream refuses a dropped op" {![wire_type::same_stream $original [lrange $original 0 end-1]]}

puts "wire_type: $failures failed"
exit [expr {$failures ? 1 : 0}]
