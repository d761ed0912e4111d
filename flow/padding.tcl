# PLACEMENT PADDING
# One site each side of every cell with five or more signal pins.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= $::env(PAD_SIGNAL_PINS)} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
# conb_1 abutting some cells breaks npc.2.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# CELLS ADDED AFTER ROUTING
# repair_antennas puts its diodes beside the gates without the padding above
# (21 misses after the ECO of r10). Cells added since the snapshot BEFORE
# (from instance_names) are legalized with every other cell locked, so that
# only they move, before the router connects them.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
proc legalize_new_cells {before} {
  set locked {}
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalized $added cells added since the snapshot"
}
