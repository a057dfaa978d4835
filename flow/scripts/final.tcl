# Final report settings

# Give M8 and M9 the resistance of the extraction rules. The platform leaves
# them at zero, which stops the drop analysis on the M8 and M9 straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source [file join [file dirname [info script]] eco.tcl]

# The repairs after the tree and after global routing resize cells to SLVT,
# which took the routed layout past the 25% limit. Swap back on the
# extracted wires, where the twins' shared footprint keeps the routing.
# Sign-off's setup target at SS is 20 ps, so the swaps stop at 25 ps on
# the flow's extraction.
set ::vt_floor_limit $::env(FINAL_SETUP_MARGIN)
source [file join [file dirname [info script]] vt_recovery.tcl]
