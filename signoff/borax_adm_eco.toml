# Sign-off of borax_adm release 1.1: the functional ECO (eco/eco.mk) on release 1.0's layout
include = ["signoff/borax_adm.limits.toml", "signoff/borax_adm.common.toml", "signoff/borax_adm.modes.toml", "signoff/borax_adm.power.toml"]
name = "borax_adm_eco"
# The patched copy of the RTL, with the bench define of the new ID version (make eco-design).
design = "$build/eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/results/borax_adm.synth.v"
def = "$build/eco/results/6_final.def"
gds = "$build/eco/results/6_final.gds"

[frozen]
start = "$build/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "the ECO changes only the cones of the registers that the patch changes; macros, pins, the power grid and the clock tree stay as released, and the old cones' cells that drive nothing are removed"
# The cells of the old cones that drive nothing after the ECO, as build/eco/reports/functional_eco.rpt
# lists them.
except = [
          "_32335_", "_32336_", "_32337_", "_32338_", "_32358_", "_32359_", "_32361_",
          "_33576_", "_33577_", "_33578_", "_33579_", "remap5176", "remap5177", "remap5178"
]


# Hand-off views of release 1.1, copied into views/ by make release-views. A rebuild must give them again.
# The final netlist, the GDS and the SPEF files are built for the hand-off by make eco-views and not committed.
[[rebuilt]]
committed = "views/borax_adm.*.lib"
built = "$build/eco/results/borax_adm.*.lib"

[[rebuilt]]
committed = "views/borax_adm.lef"
built = "$build/eco/results/borax_adm.lef"

[[rebuilt]]
committed = "views/borax_adm.func.sdc"
built = "$build/eco/results/borax_adm.func.sdc"

[[rebuilt]]
committed = "views/borax_adm.shift.sdc"
built = "$build/eco/results/borax_adm.shift.sdc"
