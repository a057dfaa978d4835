# Jaluit-SRE sign-off, release 1.2.1

include = ["signoff/jaluit_sre.limits.toml", "signoff/jaluit_sre.common.toml"]
design = "design.json"

# Release 1.2.1 is a metal revision of release 1.2's base layers: the ECO
# stage rebuilds release 1.2's routed layout and patches it from spares
[files]
synth = "build/eco/synth/jaluit_sre.v"
def = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
gds = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.gds"

[frozen]
start = "build/eco/flow/results/asap7/jaluit_sre/eco/release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision keeps every cell, fill and tap of the base layers in place, and the outline, ports and pins that the SoC holds"

# The REVISION register's own bench, beside the locked one. It reads the
# release's metal revision, so it stays out of the settings that every
# layout shares.
[[extra_bench]]
top = "jaluit_sre_revision_tb"
files = ["tests/bench/revision_tb.sv"]
plusargs = ["+test=revision +metal_revision=1", "+test=error_status"]

# Faults of this block, each planted in the routed DEF of the copy by the
# checks' own bad-layout script and caught by a project check that passes
# on the layout without it
[[fault]]
name = "slot_register_moved"
build = "scripts/plant_layout_fault.sh slot_move --copy build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
command = "make check-slots CHECK_DEF=build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def CHECK_SLOT_MAP=build/flow/results/asap7/jaluit_sre/base/slot_map.tsv CHECK_PENDING="
says = "FAIL slot_location"
needs = ["build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def", "build/flow/results/asap7/jaluit_sre/base/slot_map.tsv"]

[[fault]]
name = "pins_swapped"
build = "scripts/plant_layout_fault.sh pin_swap --copy build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
command = "make check-floorplan CHECK_DEF=build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def CHECK_PENDING="
says = "FAIL pin_order"
needs = ["build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def", "build/flow/results/asap7/jaluit_sre/base/2_floorplan.odb"]

[[fault]]
name = "scan_link_cut"
build = "scripts/plant_layout_fault.sh chain_cut --copy build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
command = "make check-floorplan CHECK_DEF=build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def CHECK_PENDING="
says = "FAIL chain/"
needs = ["build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def", "build/flow/results/asap7/jaluit_sre/base/2_floorplan.odb"]

[[fault]]
name = "spare_island_removed"
build = "scripts/plant_layout_fault.sh island_removed --copy build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
command = "make check-spares CHECK_DEF=build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def CHECK_SPARES_CHANGES=build/eco/flow/reports/asap7/jaluit_sre/eco/5_eco_changes.txt CHECK_PENDING="
says = "FAIL spare_islands"
needs = ["build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def", "build/eco/flow/reports/asap7/jaluit_sre/eco/5_eco_changes.txt"]
