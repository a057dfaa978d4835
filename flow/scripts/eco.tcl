# Hold repair on the routed layout

# Global routes estimate the SRAM inputs' hold up to 30 ps better than
# extraction does, so the last hold misses are repaired here on extracted
# wires. New buffers are legalized and routed incrementally, and the stage
# stops if the router leaves any violation.
set eco_block [ord::get_db_block]
set eco_spef [file join $::env(RESULTS_DIR) 6_eco.spef]
set eco_margin $::env(ECO_HOLD_MARGIN)

# time the routed layout on its own extraction
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
eco_extract $eco_spef
set eco_hold_before [worst_slack -min]
set eco_setup_before [worst_slack -max]
puts [format "eco: extracted hold slack %.1f ps, setup slack %.1f ps, margin %s ps" $eco_hold_before $eco_setup_before $eco_margin]
if {$eco_hold_before >= $eco_margin} {
  puts "eco: hold is met within the margin, nothing to repair"
  file delete $eco_spef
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

eco_extract $eco_spef
puts [format "eco: %d cells added, hold slack %.1f ps to %.1f ps, setup slack %.1f ps to %.1f ps" \
  $eco_added $eco_hold_before [worst_slack -min] $eco_setup_before [worst_slack -max]]
file delete $eco_spef
