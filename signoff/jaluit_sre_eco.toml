# Jaluit-SRE metal-only ECO sign-off

include = ["signoff/jaluit_sre.limits.toml", "signoff/jaluit_sre.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/jaluit_sre.v"
def = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.def"
gds = "build/eco/flow/results/asap7/jaluit_sre/eco/6_final.gds"

# The ECO starts from a copy of the released routed layout and may change
# only metal and via layers
[frozen]
start = "build/eco/flow/results/asap7/jaluit_sre/eco/release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO keeps every cell, fill and tap in place and the outline, ports and pins that the SoC holds"
