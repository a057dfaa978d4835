# Synthesized netlist

# Keep the metal revision bits as synthesis left them. The tie fanout repair
# would replace both cells of each pair and give the bit's load a tie cell of
# its own, so no metal change could flip the bit.
set metal_cells [get_cells u_config_regs.u_metal_revision_*.u_tie_*]
set metal_nets [get_nets u_config_regs.metal_revision*]
if {[llength $metal_cells] != 8 || [llength $metal_nets] != 4} {
  error "synthesized: [llength $metal_cells] metal revision tie cells and [llength $metal_nets] bit nets, 8 and 4 expected"
}
set_dont_touch $metal_cells
set_dont_touch $metal_nets
puts "synthesized: 8 metal revision tie cells and 4 bit nets kept"

# Count cells by unit
source [file join [file dirname [info script]] unit_cells.tcl]
