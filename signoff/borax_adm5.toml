# Sign-off of the five-tone derivative borax_adm5, as built by make adm5 (derivative/borax_adm5.mk)
include = ["signoff/borax_adm5.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm5.power.toml"]
# The patched copy of the RTL at five tones, with its own bench runs.
design = "$build/adm5/design.json"

# build is the flow's folder; a run on another copy of it names that copy with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/adm5/results/borax_adm5.synth.v"
def = "$build/adm5/results/6_final.def"
gds = "$build/adm5/results/6_final.gds"
