# PARASITIC ESTIMATES
# Clock trunks are routed on met3 and met4, so clock wires are estimated with
# their mean resistance and capacitance in place of the platform's met3.
source $::env(RC_TCL)
set_wire_rc -clock -layers {met3 met4}

# ROUTING LAYERS
# Signals stay on met1 to met4 and clocks above the leaf buffers on met3 and
# met4; met5 carries supply only.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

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

set_dont_use $::env(DONT_USE_CELLS)
