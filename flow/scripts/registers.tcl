# Scan flip-flops and bit-slice slots

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] slots.tcl]
