proc fail {message} {
  puts "handoff_read_lib: $message"
  exit 1
}

proc output_of {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

if {[catch {
  set design $::env(DESIGN)
  set view $::env(VIEW)
  set corner $::env(CORNER_NAME)
  read_liberty $view

  # CELL AND PINS
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    fail "$view holds [llength $cells] cells named $design"
  }
  set library [get_name [get_property [lindex $cells 0] library]]
  if {$library ne "${design}_$corner"} {
    fail "library $library, expected ${design}_$corner"
  }
  set handle [open $::env(PIN_ORDER)]
  gets $handle
  set pins {}
  set widths [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] edge pin
    lappend pins $pin
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
      set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($bit + 1, $known)}]
    } else {
      dict set widths $pin 0
    }
  }
  close $handle
  set missing {}
  foreach pin $pins {
    if {[llength [get_lib_pins -quiet */$design/$pin]] != 1} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] ports missing from $view: [lrange $missing 0 4]"
  }
  foreach clock {clk_sample clk_fabric} {
    if {![get_property [get_lib_pins */$design/$clock] is_clock]} {
      fail "$clock is not a clock pin in $view"
    }
  }
  puts "handoff_read_lib: $view, library $library, [llength $pins] ports present, both clocks are clock pins"

  # TIMING THROUGH THE VIEW
  # A wrapper holds one copy of the block with every port brought out.
  set handle [open $::env(WRAPPER) w]
  puts $handle "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
  foreach port [dict keys $widths] {
    set direction [get_property [lindex [get_lib_pins */$design/$port] 0] direction]
    set width [dict get $widths $port]
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  $direction $range$port;"
  }
  set connections [lmap port [dict keys $widths] {string cat ".$port" "($port)"}]
  puts $handle "  $design u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
  create_clock -name clk_sample -period 12.5 [get_ports clk_sample]
  create_clock -name clk_fabric -period 25.0 [get_ports clk_fabric]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_sample [get_ports {cap_valid cap_data[*] req_valid[*] req_data[*]}]
  set_output_delay 0 -clock clk_sample [get_ports {cap_ready req_ready rec_valid[*] rec_data[*]}]
  set_input_delay 0 -clock clk_fabric [get_ports {ahb_hsel ahb_haddr[*] ahb_hwdata[*]}]
  set_output_delay 0 -clock clk_fabric [get_ports {ahb_hrdata[*] ahb_hreadyout}]
  foreach {kind port clock} {
    from cap_data[0] clk_sample
    from req_data[0] clk_sample
    to rec_data[0] clk_sample
    to req_ready clk_sample
    from ahb_hwdata[0] clk_fabric
    to ahb_hrdata[0] clk_fabric
  } {
    set report [output_of "report_checks -$kind \[get_ports {$port}\] -path_delay max -format full"]
    if {![regexp "clock $clock \\(rise edge\\)" $report] || ![regexp {slack \((MET|VIOLATED)\)} $report]} {
      fail "no $clock path $kind $port through the view"
    }
    regexp {(-?[0-9.]+)\s+slack} $report -> slack
    puts "handoff_read_lib: $kind $port, $clock path, slack $slack ns with zero external delay"
  }
} message]} {
  fail $message
}
puts "handoff_read_lib: $::env(VIEW) read back"
exit 0
