set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/2_place.odb
source $flow/read_sdc.tcl
source $flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(FLOW_DIR)/reports

# CLOCK LAYERS
# Trunk nets are routed on met3 and met4 only, so the range stored in the
# block must say so before the tree is built.
lassign [split $::env(CLOCK_LAYERS) -] bottom top
set stored [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set wanted [list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]]
if {$stored ne $wanted} {
  utl::error FLW 10 "clock layer range is levels $stored, expected $wanted ($::env(CLOCK_LAYERS))"
}
puts "clock layer range $::env(CLOCK_LAYERS) (levels $stored)"

# CLOCK GATES
# Drive-1 gates missed the 1.0 ns slew limit at ss into the wire to their own
# tree (1.15 ns on a lane's product gate), so every gate takes drive 4. This
# is done before any estimate: resizing later leaves it stale and stops
# insert_buffer (EST-0104).
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_[0-9]+$} $master _4 stronger
  if {$stronger ne $master} { replace_cell $cell $stronger }
}

# CLOCK PORT BUFFERS
# The clock pins are on the west edge, far from the logic. Driven from the
# port's own driving cell, the wire to the root buffer had a slew of 1.9 ns
# at ss, so each clock port gets a root-sized buffer beside it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $port]]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$box xCenter])) / double($dbu)}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yCenter])) / double($dbu)}]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x $y] -buffer_name clkbuf_port_[get_name $port]
    # The tree builder skips a net that holds one of its own buffers, so the
    # port buffer is marked as netlist and the tree starts at its output.
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setSourceType NETLIST
    }
  }
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on one macro tree with the
# clock gates and clock them apart from the flops. The pins are taken off the
# clock nets here and get a branch of their own once the tree is built.
set sram_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_net [[$block findBTerm [get_name $source]] getNet]
    foreach iterm [$port_net getITerms] {
      set root [[[$iterm getInst] getFirstOutput] getNet]
      foreach load [$root getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
          lappend sram_pins [list $load [get_name $clock]]
        }
      }
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off the clock nets"

# CLOCK TOP
source $flow/cts_bands.tcl
source $flow/clock_top.tcl
repair_clock_inverters
set ::clock_top_cells 0
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set port_net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set root_net [[[$iterm getInst] getFirstOutput] getNet] }
  }
  build_clock_top [get_name $clock] $root_net
}
detailed_placement
clock_cells_out_of_bands
detailed_placement

# CLOCK TREE
# The builder grows a tree under each tap and each clock gate output only;
# the top levels above the taps are left as built.
set tree_nets {}
foreach clock [all_clocks] {
  lappend tree_nets {*}[lmap net $::clock_taps([get_name $clock]) { $net getName }]
}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  lappend tree_nets [[[[sta::sta_to_db_inst $gate] getFirstOutput] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none -repair_clock_nets
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}

clock_cells_out_of_bands
detailed_placement

# SRAM CLOCK BRANCH
# The pins go back on the net that feeds the H-tree root, behind a branch
# buffer in the centre space, and each pin gets a buffer of its own beside
# it. The long wires in between are split, and leaf balancing then delays
# each pin buffer to the flops' arrival.
foreach clock [lsort -unique [lmap entry $sram_pins {lindex $entry 1}]] {
  set root $::clock_top_input($clock)
  set pins {}
  foreach entry $sram_pins {
    lassign $entry iterm name
    if {$name ne $clock} continue
    $iterm connect $root
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set name clkbuf_sram_$clock
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # The pin buffer stands 15 um out from the macro edge: the gcells along
  # the edge have little met4, and its input net is a trunk net.
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set offset [expr {15 * $dbu}]
    set distances [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
      [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$macro xMin] - $offset}] }
      1 { set x [expr {[$macro xMax] + $offset}] }
      2 { set y [expr {[$macro yMin] - $offset}] }
      3 { set y [expr {[$macro yMax] + $offset}] }
    }
    set name clkbuf_sram_[incr ::sram_buffers]
    insert_buffer -buffer_cell $::env(CTS_TRIM_BUFFER) -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
detailed_placement

# CLOCK WIRES
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
detailed_placement

# LEAF SLEW
source $flow/clock_balance.tcl
set ::leaf_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  if {![repair_leaf_slew]} break
  detailed_placement
}

# LEAF BALANCING
# A delay between a net and its flops leaves the net feeding buffers only,
# a trunk net, so its cells are moved out of the bands after the first two
# passes and a third pass takes up what the moves changed.
set ::delay_buffers 0
foreach pass {1 2 3} {
  if {$pass == 3} {
    clock_cells_out_of_bands
    detailed_placement
  }
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    balance_leaves [get_name $clock]
  }
}
keep_clock_cells_out_of_bands

# The trim buffers that now drive sinks are checked once more.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  if {![repair_leaf_slew]} break
  detailed_placement
}
keep_clock_cells_out_of_bands

# ELECTRICAL REPAIR
# Both modes hold scan_en and test_mode by case analysis, so placement left
# their nets unbuffered (scan_en drives every scan flip-flop and clock gate).
# They are repaired with the case analysis removed.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# One tie cell drove all 32 SRAM write masks and a synchronizer input across
# the die, so each load gets a tie cell of its own.
repair_tie_fanout $::env(TIE_CELL)/HI
repair_tie_fanout $::env(TIE_CELL)/LO
detailed_placement

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
source $flow/read_sdc.tcl
estimate_parasitics -placement
report_clock_latency -scenes ss > $reports/3_cts_latency_pre_repair.rpt
report_clock_latency -scenes ff >> $reports/3_cts_latency_pre_repair.rpt
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement

# SHIFT HOLD
# Scan hops are timed only with scan_en free: func mode holds it low, which
# disables every SCD check. Hold is repaired once more with the case analysis
# on scan_en and test_mode removed, then the mode is restored.
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose -report_file_name $reports/3_cts_check.rpt

# CLOCK NETS
# Every net of the clock network is marked as a clock net, so that global
# routing gives the trunk nets among them the clock layer range.
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
}

# New buffers join the supply nets.
global_connect

estimate_parasitics -placement
report_cts -out_file $reports/3_cts_tree.rpt
set stage 3_cts
source $flow/reports.tcl
write_db $::env(FLOW_DIR)/3_cts.odb
