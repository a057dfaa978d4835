# Hold repair on the routed layout

# Global routes estimate the SRAM inputs' hold up to 30 ps better than
# extraction does, so the last hold misses are repaired here on extracted
# wires. New buffers are legalized and routed incrementally, and the stage
# stops if the router leaves any violation.
set eco_block [ord::get_db_block]
set eco_spef [file join $::env(RESULTS_DIR) 6_eco.spef]
set eco_margin $::env(ECO_HOLD_MARGIN)

# Time the routed layout on the parasitics of sign-off's extraction, which
# the Makefile writes from this database. The flow's own extraction reads
# the long wires of the port clock branch faster, and gave the worst input
# hold path of r14 10 ps more slack at FF than sign-off.
set eco_routed_spef $::env(ECO_SPEF)
set eco_routed_db [file join $::env(RESULTS_DIR) 5_route.odb]
if {![file exists $eco_routed_spef] || [file mtime $eco_routed_spef] < [file mtime $eco_routed_db]} {
  error "eco: $eco_routed_spef is missing or older than $eco_routed_db"
}
read_spef $eco_routed_spef
set eco_hold_before [worst_slack -min]
set eco_setup_before [worst_slack -max]
puts [format "eco: hold slack %.1f ps, setup slack %.1f ps on sign-off's extraction, margin %s ps" \
  $eco_hold_before $eco_setup_before $eco_margin]

if {$eco_hold_before >= $eco_margin} {
  puts "eco: hold is met within the margin, nothing to repair"
  return
}

# repair hold with buffers, then legalize them
remove_fillers
set eco_insts_before [llength [$eco_block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_margin -verbose
detailed_placement
check_placement -verbose

# route the changed nets again
set eco_added [expr {[llength [$eco_block getInsts]] - $eco_insts_before}]
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set eco_violations [detailed_route_num_drvs]
if {$eco_violations > 0} {
  error "eco: detailed routing left $eco_violations violations after the hold repair"
}

# fill the rows again and join the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# Time the repaired layout on the flow's own extraction, the only one that
# this session can run
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_spef $eco_spef
puts [format "eco: %d cells added, hold slack %.1f ps to %.1f ps, setup slack %.1f ps to %.1f ps, after the repair on the flow's extraction" \
  $eco_added $eco_hold_before [worst_slack -min] $eco_setup_before [worst_slack -max]]
file delete $eco_spef
