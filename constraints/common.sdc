# Jaluit-SRE ports and variation

# Abutting blocks
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their own delays get twice
# the margin of the cells.
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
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
