# Jaluit-SRE sign-off of the ECO trial on base-layer revision 6: metal
# revision 1 by tie rewiring (flow/eco/trial_metal_1), with the same limits
# and common settings as the release

include = ["signoff/jaluit_sre.limits.toml", "signoff/jaluit_sre.common.toml"]

# The patched RTL copy, which make writes from the checkout's RTL and the
# trial's rtl.patch; the netlist synthesized from it; and the layout that
# the ECO stage patched from the routed base layout
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/jaluit_sre.v"
def = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
gds = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.gds"

[frozen]
start = "build/eco/flow/results/asap7/jaluit_sre/eco/release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal revision keeps every cell, fill and tap of the base layers in place, and the outline, ports and pins that the SoC holds; only metal and via layers change"

# The REVISION register's own bench, beside the locked one, which reads the
# metal revision that the trial sets
[[extra_bench]]
top = "jaluit_sre_revision_tb"
files = ["tests/bench/revision_tb.sv"]
plusargs = ["+test=revision +metal_revision=1", "+test=error_status"]

# No [[fault]]: the faults of the block's layout checks are planted on the
# release's layout by signoff/jaluit_sre.toml, and those of the patched
# layout's checks by make test-eco-checks on this layout.
