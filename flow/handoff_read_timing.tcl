proc fail {message} {
  puts "handoff_read_timing: $message"
  exit 1
}

proc output_of {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

if {[catch {
  set design $::env(DESIGN)
  read_liberty $::env(LIBERTY)
  read_liberty $::env(SRAM_LIB_VIEW)
  read_verilog $::env(NETLIST)
  set linked [output_of {link_design $design}]
  # Fill and taps have no Liberty and link as black boxes, every other
  # master must be found.
  set physical [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : ""}]
  foreach line [split $linked "\n"] {
    if {![regexp {^Warning( \d+)?: } $line]} continue
    if {[regexp {module (\S+) not found} $line -> master] && $master in $physical} continue
    fail "link of $::env(NETLIST): $line"
  }
  set cells [llength [get_cells *]]
  puts "handoff_read_timing: $::env(NETLIST) linked, $cells cells, [llength [get_ports *]] ports"
  if {![info exists ::env(SDC)]} {
    exit 0
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set messages [output_of {read_sdc $::env(SDC)}]
  puts -nonewline $messages
  if {[regexp -line {^Warning( \d+)?: .*not found.*$} $messages line]} {
    fail "$::env(SDC): $line"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk_fabric clk_sample}} {
    fail "$::env(SDC) defines clocks $clocks"
  }

  # PARASITICS
  set messages [output_of {read_spef $::env(SPEF)}]
  puts -nonewline $messages
  if {[regexp -line {^Warning( \d+)?: .*$} $messages line]} {
    fail "$::env(SPEF): $line"
  }
  # Drivers without a load, such as the tree's dummy loads and unread SRAM
  # outputs, have no wire and so no SPEF entry.
  set annotation [output_of {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "report_parasitic_annotation printed no count: $annotation"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial] && $partial > 0} {
      fail "$partial partially annotated drivers with $::env(SPEF)"
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics in $::env(SPEF), first [lindex $loaded 0]"
  }

  # FIGURES
  set setup [output_of {report_worst_slack -max -digits 3}]
  set hold [output_of {report_worst_slack -min -digits 3}]
  if {![regexp {worst slack max (\S+)} $setup -> setup] || ![regexp {worst slack min (\S+)} $hold -> hold]} {
    fail "no worst slack reported"
  }
  puts "handoff_read_timing: [file tail $::env(NETLIST)] with [file tail $::env(SDC)] and\
    [file tail $::env(SPEF)], $unannotated drivers without load unannotated, worst setup slack $setup ns,\
    worst hold slack $hold ns"
} message]} {
  fail $message
}
exit 0
