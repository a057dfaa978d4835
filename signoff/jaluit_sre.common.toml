# Jaluit-SRE sign-off settings of every layout

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification gives no budget: the scan ports in every
# mode, and the streams in scan shift, get the stream budget that the
# constraints apply, and every input the driver of the streams.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

# SRAMs with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# The bench again with SRAM models that drive random read data from a
# quarter period after the first clock edge that the gated macro misses
# until its next access, so that a reader that takes read data later than
# the cycle after its read fails. Sign-off runs it in coverage and mutants.
[[extra_bench]]
top = "jaluit_sre_tb"
files = ["tb/jaluit_sre_tb.sv", "tests/bench/idle_read_data.v"]
defines = ["RANDOM_IDLE_READ_DATA"]
plusargs = [
  "+test=workload",
  "+test=paced",
  "+test=reset_input",
  "+test=reset_output +seed=2",
  "+test=registers",
  "+test=config",
  "+test=random +seed=3",
]

# Scan flip-flops replace every flip-flop after the floorplan, and the chains
# are stitched after global placement, so neither the RTL nor the synthesized
# netlist has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low and reads no scan_in"

# Reset, in each mode. rst_n reaches the same three-stage synchronizer in
# the shift mode, where the tester holds it high while the chains shift.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asynchronous at the pin and enters a chain of three flip-flops without reset; the second stage resets the port handshake registers and the third every other register with a reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
stages = 2
reason = "in the shift mode rst_n reaches the same chain of three flip-flops without reset, and the tester holds it high while the chains shift"

# Activity for power
[power]
workload = "test=workload"

# Release 1.1: power at TT on the sustained workload
[[goal]]
figure = "power_mw"
max = 100
