# Sign-off of borax_adm release 3.0, the 100 MHz speed grade built from synthesis (speed/borax_adm_100.mk)
include = ["signoff/borax_adm_100.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm_100.modes.toml",
           "signoff/borax_adm_100.power.toml"]
name = "borax_adm_100"
# The copy of the RTL with the release 1.1, 1.2 and 3.0 patches, the clock periods of the grade and
# the bench define of ID version 0x30 (make adm100-design).
design = "$build/g100/design.json"

[vars]
build = "build"

[files]
synth = "$build/g100/results/borax_adm.synth.v"
def = "$build/g100/results/6_final.def"
gds = "$build/g100/results/6_final.gds"
