# Synthesis script

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
file mkdir $output
set_thread_count $::env(SYNTH_THREADS)

# Read SS libraries: LVT first, then SLVT, the SRAMs last
set lib_dir $::env(SYNTH_LIB_DIR)
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach master $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$master.lib
}

# Bar cells. Only DFFHQN flip-flops in LVT have scan twins that the layout
# swaps in, the small and fractional sizes crowd the router, and scan and
# clock-gate cells come only from the RTL or the scan swap.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit and match lane as a module, built in place with the timing
# of the whole design, so that cell names carry the unit's path. Keeping
# every module instead built the shared filter once for all its places, and
# its adders missed the clock by 66 ps.
set_keep_hierarchy -in_place {
  sre_reset_sync sre_skid_buffer sre_packet_decoder sre_config_regs
  sre_stripe_control sre_line_buffer sre_interpolator sre_match_array
  sre_match_lane sre_fusion sre_refiner sre_output_formatter
}

# Price SLVT leakage at 0.3 of a cell's area, which held SLVT to 23% of the
# cells on the first full netlist against 41% at the default price
set_layout_estimate -figures {leak_price 0.3}

# Read the design and the layout constraints
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep both tie cells of each metal revision bit, the unread one included,
# and keep the bit's net whole and unbuffered, so that a change on metal
# and via layers alone can move the bit to the other cell
set_dont_touch [get_cells u_config_regs/u_metal_revision_*.u_tie_*]
set_dont_touch [get_nets u_config_regs/metal_revision*]

# Build from four seeds and keep the best by the estimate. A single build's
# size hangs on the order in which gatesyn meets the gates, which any change
# of the RTL redraws: seven seeds gave 93,411 to 95,686 cells on the same RTL.
synthesize -tries 4

# Write the netlist and reports
write_netlist -flat -paths $output/$top.v
write_register_record -flat $output/registers.tsv
report_results > $output/results.txt
report_cell_usage > $output/cell_usage.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 -format end > $output/endpoints.txt

# Report the SLVT share
set cells 0
set slvt 0
foreach cell [get_cells *] {
  incr cells
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
puts "synth: [llength [get_cells u_config_regs/u_metal_revision_*.u_tie_*]] metal revision tie cells"
