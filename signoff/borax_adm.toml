# Sign-off of the four-tone block borax_adm as built by the flow in the Makefile
include = ["signoff/borax_adm.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm.modes.toml", "signoff/borax_adm.power.toml"]
design = "design.json"

# build is the flow's folder; a run on another copy of it names that copy with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/results/borax_adm.synth.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"

# Hand-off views, copied into views/ by make release-views. A rebuild must give them again.
# The final netlist, the GDS and the SPEF files are built for the hand-off by make views and not committed.
[[rebuilt]]
committed = "views/borax_adm.*.lib"
built = "$build/results/borax_adm.*.lib"

[[rebuilt]]
committed = "views/borax_adm.lef"
built = "$build/results/borax_adm.lef"

[[rebuilt]]
committed = "views/borax_adm.func.sdc"
built = "$build/results/borax_adm.func.sdc"

[[rebuilt]]
committed = "views/borax_adm.shift.sdc"
built = "$build/results/borax_adm.shift.sdc"
