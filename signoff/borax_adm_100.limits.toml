# Borax-ADM 100 MHz speed grade limits: the specification's targets at adc_clk 100 MHz,
# cfg_clk 50 MHz (its divide-by-two) and ts_clk 10 MHz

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
max_delay_ns = 10.0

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
period_ns = 10.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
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

# The port budgets keep the specification's figures in ns: the converter's and the SoC's
# own delays do not shrink with the block's clock.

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
