# Jaluit-SRE ports and variation

# Abutting blocks
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM scales by corner: late and early delay, setup and hold. The SRAM
# models have a typical view only, so these are written by
# scripts/sram_derates.py from the kit's own cells at each corner, with 10%
# on top. The timer multiplies a setup requirement by the late check derate
# and a hold requirement by the early one, so both are given above 1.
set sram_scales {
  SS {1.56 0.90 1.81 1.56}
  TT {1.10 0.90 1.10 1.10}
  FF {1.10 0.67 1.10 1.24}
}

# Take the corner that sign-off names, or that the reading script sets in
# sdc_corner. The layout flow times SS and FF in one session and sets both,
# and then takes the wider pair: late delay and setup from SS, early delay
# and hold from FF. Hold at SS is left to sign-off, because the data paths
# into the macros slow down at SS far more than their hold grows.
if {[info exists ::sdc_corner]} {
  set sram_corner $::sdc_corner
} elseif {[info exists ::SIGNOFF_CORNER]} {
  set sram_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set sram_corner $::env(SIGNOFF_CORNER)
} else {
  error "common.sdc: no corner given; set sdc_corner to one of [dict keys $sram_scales], or to {SS FF} for the layout flow"
}
if {[lsort $sram_corner] eq {FF SS}} {
  set sram_slow [dict get $sram_scales SS]
  set sram_fast [dict get $sram_scales FF]
  set sram_scale [list [lindex $sram_slow 0] [lindex $sram_fast 1] [lindex $sram_slow 2] [lindex $sram_fast 3]]
} elseif {[dict exists $sram_scales $sram_corner]} {
  set sram_scale [dict get $sram_scales $sram_corner]
} else {
  error "common.sdc: no SRAM scales for the corner '$sram_corner'; give one of [dict keys $sram_scales], or {SS FF}"
}
lassign $sram_scale sram_late sram_early sram_setup sram_hold
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early $sram_early -cell_delay [get_lib_cells */$master]
  set_timing_derate -late $sram_late -cell_delay [get_lib_cells */$master]
  set_timing_derate -early $sram_hold -cell_check [get_lib_cells */$master]
  set_timing_derate -late $sram_setup -cell_check [get_lib_cells */$master]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream from the distributor and to the compositor
set stream_inputs [get_ports -filter "direction == input" {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$outside -max 340 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 340 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Scan ports, given the stream budget in every mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 340 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 340 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n changes at any time against clk and reaches only the first stage of
# the three-stage reset synchronizer. It is given an arrival at the clock
# edge so that the bound applies. Half a period bounds the wire from the pin
# to that stage, and the hold check is dropped because the synchronizer takes
# an edge that comes early or late one cycle sooner or later.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 420 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
