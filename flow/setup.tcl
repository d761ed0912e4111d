# PARASITIC ESTIMATES
# Clock trunks are routed on met3 and met4, so clock wires are estimated with
# their mean resistance and capacitance in place of the platform's met3.
source $::env(RC_TCL)
set_wire_rc -clock -layers {met3 met4}

# ROUTING LAYERS
# Signals stay on met1 to met4 and clocks above the leaf buffers on met3 and
# met4; met5 carries supply only.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source [file join [file dirname [info script]] padding.tcl]

set_dont_use $::env(DONT_USE_CELLS)
