set flow [file dirname [info script]]
source $flow/corners.tcl
read_db $::env(FLOW_DIR)/$::env(ECO_IN).odb
set ::clock_tree_built 1
source $flow/read_sdc.tcl
source $flow/setup.tcl
source $flow/padding.tcl
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
set eco_out $::env(ECO_OUT)
remove_fillers

# MARKERS
set handle [open $reports/$::env(ECO_IN)_drc.rpt]
set text [read $handle]
close $handle
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  lappend boxes [list $x0 $y0 $x1 $y1]
}
set marker_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 137 "net $name of $::env(ECO_IN)_drc.rpt is not in the design"
  }
  lappend marker_nets $net
}
if {![llength $boxes]} {
  utl::error FLW 138 "no marker in $::env(ECO_IN)_drc.rpt"
}

# CELLS AT THE MARKERS
# In r28 and r29 the markers that outlived the repair rounds lay among
# abutted new cells of the quantizer's cone (met1 shorts at their pins),
# where routing the marker nets again from scratch made 12 markers into 26.
# So the new cells within a few microns of each marker get a site of
# padding on both sides and are legalized again, every start cell locked,
# and their nets are routed again too.
set kept {}
set handle [open $reports/revb_kept.txt]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    dict set kept [lindex $line 1] 1
  }
}
close $handle
set reach 3.0
set spread {}
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] >= ($x0 - $reach) * $dbu && [$box xMin] <= ($x1 + $reach) * $dbu &&
        [$box yMax] >= ($y0 - $reach) * $dbu && [$box yMin] <= ($y1 + $reach) * $dbu} {
      lappend spread $inst
      break
    }
  }
}
global_route -start_incremental
set locations {}
foreach inst $spread {
  dict set locations [$inst getName] [$inst getLocation]
}
set_placement_padding -instances [get_cells [lmap inst $spread {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $spread $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS ROUTED AGAIN
set rerouted {}
set nets $marker_nets
foreach inst $spread {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach net $nets {
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $rerouted [$net getName]] >= 0} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -allow_congestion
set moved 0
foreach inst $spread {
  if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}

# OUTPUTS
set handle [open $reports/${eco_out}_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
set handle [open $reports/${eco_out}_repair.rpt w]
puts $handle "markers left by the route of $::env(ECO_IN): [llength $boxes]"
puts $handle "new cells within $reach um of a marker, given a site of padding on each side: [llength $spread], moved: $moved"
puts $handle "nets routed again: [llength $rerouted]"
close $handle
write_db $::env(FLOW_DIR)/${eco_out}_repair.odb
