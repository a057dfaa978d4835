# Jaluit-SRE sign-off, release 1.5

include = ["signoff/jaluit_sre.limits.toml", "signoff/jaluit_sre.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/jaluit_sre.v"
def = "build/flow/results/asap7/jaluit_sre/base/6_final.def"
gds = "build/flow/results/asap7/jaluit_sre/base/6_final.gds"

# Release 1.5 has new base layers, and the SoC keeps the outline, ports
# and signal pins that it has held since release 1.3. The frame holds 1.3's
# die, rows, pins and the cells on its ports.
[frozen]
start = "signoff/frames/jaluit_sre_1.3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the SoC takes release 1.5 in place of 1.4, in the outline and with the ports and signal pin shapes of release 1.3"

# The REVISION register's own bench, beside the locked one. It reads the
# release's metal revision, so it stays out of the settings that an ECO
# shares.
[[extra_bench]]
top = "jaluit_sre_revision_tb"
files = ["tests/bench/revision_tb.sv"]
plusargs = ["+test=revision +metal_revision=0", "+test=error_status"]

# Faults of this block, each planted in the routed DEF of the copy by the
# checks' own bad-layout script and caught by a project check that passes
# on the layout without it
[[fault]]
name = "slot_register_moved"
build = "scripts/plant_layout_fault.sh slot_move --copy"
command = "make check-slots CHECK_DEF=build/flow/results/asap7/jaluit_sre/base/6_final.def CHECK_PENDING="
says = "FAIL slot_location"
needs = ["build/flow/results/asap7/jaluit_sre/base/6_final.def", "build/flow/results/asap7/jaluit_sre/base/slot_map.tsv"]

[[fault]]
name = "pins_swapped"
build = "scripts/plant_layout_fault.sh pin_swap --copy"
command = "make check-floorplan CHECK_DEF=build/flow/results/asap7/jaluit_sre/base/6_final.def CHECK_PENDING="
says = "FAIL pin_order"
needs = ["build/flow/results/asap7/jaluit_sre/base/6_final.def", "build/flow/results/asap7/jaluit_sre/base/2_floorplan.odb"]

[[fault]]
name = "scan_link_cut"
build = "scripts/plant_layout_fault.sh chain_cut --copy"
command = "make check-floorplan CHECK_DEF=build/flow/results/asap7/jaluit_sre/base/6_final.def CHECK_PENDING="
says = "FAIL chain/"
needs = ["build/flow/results/asap7/jaluit_sre/base/6_final.def", "build/flow/results/asap7/jaluit_sre/base/2_floorplan.odb"]

[[fault]]
name = "spare_island_removed"
build = "scripts/plant_layout_fault.sh island_removed --copy"
command = "make check-spares CHECK_DEF=build/flow/results/asap7/jaluit_sre/base/6_final.def CHECK_PENDING="
says = "FAIL spare_islands"
needs = ["build/flow/results/asap7/jaluit_sre/base/6_final.def"]

# Targets of release 1.3 beyond the specification's limits: setup at SS
# and IR drop with more margin, and hold at FF no less than the flow's own
# repair margin
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010
