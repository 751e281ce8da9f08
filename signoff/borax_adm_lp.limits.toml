# Borax-ADM power-recovery release limits: the specification's targets, and a power goal

kind = "block"
kit = "sky130hd"

# twice the planned 38,000 cells, as a ceiling
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM taken as active
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# one adc_clk period bounds every crossing and asynchronous input
[timing]
max_delay_ns = 12.5

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional mode
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.7]

# scan shift, all clock pins from one 20 MHz test clock
[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["cfg_clk", "ts_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.7]

# converter data, timed against the adc_clk pin
[[timing.port]]
name = ["adc_meas*", "adc_ref*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]
against = "mean"

[[timing.port]]
name = "ts_sync"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "mean"

# every port, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_record_cycles_per_tone"
max = 150

# the outline that 48% utilization gives: 0.45 mm2 of standard cells with taps over a
# free area of about 0.93 mm2, beside 1.52 mm2 of macros, in a 3:2 die of about 1,940 by 1,295 um
[[goal]]
figure = "die_area_um2"
max = 2520000

# The power-recovery release keeps release 1.1's function, outline and pins. Release 1.1 draws
# 59.87 mW over the workload at tt (run 19): 24 mW is the allowance of the six SRAMs and 35.9 mW
# the cells and the SRAMs' own pins. The goal takes 3.9 mW, 11%, off that part.
[[goal]]
figure = "power_mw"
max = 56.0
