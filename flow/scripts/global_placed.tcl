# Scan chains and spare cells

# Stitch the chains before the spares exist, so that no spare flip-flop
# joins a chain
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spares.tcl]
