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

# Repair, legalize and route the changed nets, then time the result on the
# flow's own extraction, the only one that this session can run. The two
# extractions differ by a few picoseconds, and r18 ended at 9.4 ps after
# one round, so a round that ends under the margin is followed by another
# on the flow's extraction, up to three in all.
set eco_added 0
set eco_round 0
while {[worst_slack -min] < $eco_margin && $eco_round < 3} {
  incr eco_round

  # repair hold with buffers, then legalize them
  remove_fillers
  set eco_insts_before [llength [$eco_block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_margin -setup_margin $::env(FINAL_SETUP_MARGIN) -verbose
  detailed_placement
  check_placement -verbose

  # route the changed nets again
  incr eco_added [expr {[llength [$eco_block getInsts]] - $eco_insts_before}]
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  set eco_violations [detailed_route_num_drvs]
  if {$eco_violations > 0} {
    error "eco: detailed routing left $eco_violations violations after hold repair round $eco_round"
  }

  # fill the rows again and join the supplies
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose

  # extract the repaired layout
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  read_spef $eco_spef
  file delete $eco_spef
  puts [format "eco: round %d, %d cells added in all, hold slack %.1f ps, setup slack %.1f ps on the flow's extraction" \
    $eco_round $eco_added [worst_slack -min] [worst_slack -max]]
}
if {$eco_round == 0} {
  puts "eco: hold is met within the margin, nothing to repair"
} else {
  puts [format "eco: %d cells added in %d rounds, hold slack %.1f ps to %.1f ps, setup slack %.1f ps to %.1f ps, after the repair on the flow's extraction" \
    $eco_added $eco_round $eco_hold_before [worst_slack -min] $eco_setup_before [worst_slack -max]]
}
