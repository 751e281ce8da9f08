# Sign-off of the five-tone derivative borax_adm5, as built by make adm5 (derivative/borax_adm5.mk)
include = ["signoff/borax_adm5.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm.modes.toml", "signoff/borax_adm5.power.toml"]
# The patched copy of the RTL at five tones, with its own bench runs.
design = "$build/adm5/design.json"

# build is the flow's folder; a run on another copy of it names that copy with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/adm5/results/borax_adm5.synth.v"
def = "$build/adm5/results/6_final.def"
gds = "$build/adm5/results/6_final.gds"

# The fifth table stands in the RTL's generate block g_tone_4.
[[timing.macro_pin]]
name = ["g_tone_4.u_table_4.u_sram/addr0*", "g_tone_4.u_table_4.u_sram/addr1*", "g_tone_4.u_table_4.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the pins are held to the SDC's limit"

# Release 2.0 hands over the derivative's views, so each committed view must equal the rebuilt one.
[[rebuilt]]
committed = "views/borax_adm5.*.lib"
built = "$build/adm5/results/borax_adm5.*.lib"

[[rebuilt]]
committed = "views/borax_adm5.lef"
built = "$build/adm5/results/borax_adm5.lef"

[[rebuilt]]
committed = "views/borax_adm5.func.sdc"
built = "$build/adm5/results/borax_adm5.func.sdc"

[[rebuilt]]
committed = "views/borax_adm5.shift.sdc"
built = "$build/adm5/results/borax_adm5.shift.sdc"
