# Sign-off of borax_adm release 1.0 as built by the flow in the Makefile
include = ["signoff/borax_adm.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm.modes.toml", "signoff/borax_adm.power.toml"]
design = "design.json"

# build is the flow's folder; a run on another copy of it names that copy with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/results/borax_adm.synth.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"
