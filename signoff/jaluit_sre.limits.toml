# Jaluit-SRE limits, from the block specification

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# Functional clock: 1.188 GHz, eight times the 148.5 MHz stripe pixel clock
[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Input stream from the abutting stripe distributor
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Output stream to the abutting compositor
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Supply layers M8 and M9 belong to the SoC power; signals stay on M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Sustained 4K60 throughput: 16 input pixels at 8 clock cycles each
[[goal]]
figure = "bench_cycles_per_block"
max = 128

# Outline fixed at RTL freeze: a 301.32 x 150.66 um die, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 45400
