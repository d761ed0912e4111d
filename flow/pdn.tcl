set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/1_4_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# TAPS
# Row pieces shorter than 14 um beside a macro would get no tap: drop them.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

# No cell goes under the hard blockages along the macro edges, so the taps
# placed there serve nothing and would fail the placement check.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
        || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed taps removed under macro edge blockages"

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# MET4 SPACES
# The met4 bands are the block's met4 obstructions; straps go only in the
# spaces between them.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met4"} {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: no met4 bands found in the floorplan"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

set strap_width 1.6
set strap_spacing 4.0
set pair [expr {2 * $strap_width + $strap_spacing}]
for {set index 1} {$index < [llength $bands]} {incr index} {
  set left [lindex $bands [expr {$index - 1}] 1]
  set right [lindex $bands $index 0]
  set width [expr {$right - $left}]
  set count [expr {max(1, int($width / $::env(STRAP_PITCH)))}]
  set step [expr {$width / $count}]
  for {set strap 0} {$strap < $count} {incr strap} {
    set centre [expr {$left + ($strap + 0.5) * $step}]
    set offset [expr {round(($centre - $pair / 2 - $core_x0) * 200) / 200.0}]
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
      -offset $offset -pitch [expr {2 * $pair}] -number_of_straps 1
  }
}

# MET5 STRAPS
# Turned a quarter, each SRAM has a VGND and a VPWR met4 rail along each short
# side, only 1.66 um apart, closer than pdngen places two met5 straps. A met5
# strap is laid over the VGND rail on the south side and over the VPWR rail on
# the north side; the macro's own ring joins the rails of a net.
set rails {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "met4" || [$rect dx] <= [$rect dy]} continue
      set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
      if {($y < $middle) == ([$net getName] eq "VGND")} {
        lappend rails [list [$net getName] $y]
      }
    }
  }
}
if {![llength $rails]} {
  error "pdn: no horizontal met4 supply pins found on the macros"
}

set straps {}
set core_y1 [expr {[$core yMax] / double($dbu)}]
set keep_out [expr {2 * $strap_width + $strap_spacing}]
for {set y [expr {$core_y0 + $::env(MET5_PITCH) / 2.0}]} {$y + $pair < $core_y1} {set y [expr {$y + $::env(MET5_PITCH)}]} {
  set clear 1
  foreach rail $rails {
    if {abs([lindex $rail 1] - $y - $pair / 2) < $pair / 2 + $keep_out} { set clear 0 }
  }
  if {$clear} {
    lappend straps [list VGND [expr {$y + $strap_width / 2}]] [list VPWR [expr {$y + $pair - $strap_width / 2}]]
  }
}
set straps [concat $straps $rails]
foreach strap [lsort -unique $straps] {
  lassign $strap net centre
  set offset [expr {round(($centre - $core_y0) * 200) / 200.0}]
  add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net -offset $offset \
    -pitch $::env(MET5_PITCH) -number_of_straps 1
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
write_db $::env(FLOW_DIR)/1_floorplan.odb
set picture $::env(FLOW_DIR)/reports/1_floorplan.png
source [file join [file dirname [info script]] picture.tcl]
