# Modes of the block at 80 MHz, included by the configurations of releases 1.0, 1.1, 1.2 and 2.0
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
