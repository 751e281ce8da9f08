# Sign-off of borax_adm release 1.2, the power-recovery layout built from synthesis (lp/borax_adm_lp.mk)
include = ["signoff/borax_adm_lp.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm.modes.toml", "signoff/borax_adm.power.toml"]
name = "borax_adm_lp"
# The copy of the RTL with the release 1.1 and 1.2 patches, and the bench define of ID version 3
# (make lp-design).
design = "$build/lp/design.json"

[vars]
build = "build"

[files]
synth = "$build/lp/results/borax_adm.synth.v"
def = "$build/lp/results/6_final.def"
gds = "$build/lp/results/6_final.gds"

# Release 1.2 hands over these views, so each committed view must equal the rebuilt one.
# one entry a corner, since the committed and the built files differ in name
[[rebuilt]]
committed = "views/borax_adm_lp.slow.lib"
built = "$build/lp/results/borax_adm.slow.lib"

[[rebuilt]]
committed = "views/borax_adm_lp.typical.lib"
built = "$build/lp/results/borax_adm.typical.lib"

[[rebuilt]]
committed = "views/borax_adm_lp.fast.lib"
built = "$build/lp/results/borax_adm.fast.lib"

[[rebuilt]]
committed = "views/borax_adm_lp.lef"
built = "$build/lp/results/borax_adm.lef"

[[rebuilt]]
committed = "views/borax_adm_lp.func.sdc"
built = "$build/lp/results/borax_adm.func.sdc"

[[rebuilt]]
committed = "views/borax_adm_lp.shift.sdc"
built = "$build/lp/results/borax_adm.shift.sdc"
