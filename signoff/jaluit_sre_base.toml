# Jaluit-SRE sign-off of the base layout, release 1.2

include = ["signoff/jaluit_sre.limits.toml", "signoff/jaluit_sre.common.toml"]
design = "build/base/design.json"

# The layout of release 1.2, rebuilt from its RTL, which the build restores
# from the RTL of this checkout
[files]
synth = "build/flow/synth/jaluit_sre.v"
def = "build/flow/results/asap7/jaluit_sre/base/6_final.def"
gds = "build/flow/results/asap7/jaluit_sre/base/6_final.gds"

[[extra_bench]]
top = "jaluit_sre_revision_tb"
files = ["tests/bench/revision_tb.sv"]
plusargs = ["+test=revision +metal_revision=0"]
