# Modes of the 100 MHz speed grade: the block's constraints with adc_clk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/func_100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_100.sdc"]
