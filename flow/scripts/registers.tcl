# Scan flip-flops and bit-slice slots

# Run them at global level, because the flow sources hooks inside a
# procedure and the slot plan shares its tables as global variables.
set hook_dir [file dirname [file normalize [info script]]]
uplevel #0 [list source [file join $hook_dir scan_swap.tcl]]
uplevel #0 [list source [file join $hook_dir slots.tcl]]
