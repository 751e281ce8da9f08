# Sign-off settings that every level shares, included by each level's configuration; the modes
# and their constraints stand in a file for each clock grade
# The back end routes six SRAMs and some 45,000 cells, so every tool gets twice its usual time.
patience = 2
# cfg_clk is the SoC's divide-by-two of adc_clk, edge-aligned at the pins.
related_clocks = [["adc_clk", "cfg_clk"]]

# The router read these LEF copies, whose inputs state the gate area that the kit's LEFs leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_table_*.u_sram/addr0*", "u_table_*.u_sram/addr1*", "u_table_*.u_sram/wmask0*",
        "u_capture_*.u_sram/addr0*", "u_capture_*.u_sram/addr1*", "u_capture_*.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the pins are held to the SDC's limit"

# Port budgets that the specification's limits give for the functional mode alone: the test ports,
# the interrupt, and the interfaces in shift mode, where the SDC keeps the functional budgets.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "irq"
output_ns = [0.0, 11.25]

[[timing.port]]
name = ["adc_meas*", "adc_ref*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]

[[timing.port]]
name = "ts_sync"
modes = ["shift"]
input_ns = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, and the test enables of synthesis's clock gates on scan_en, are put in after the floorplan, and the eight chains are stitched after placement"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "cfg_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through a reset synchronizer in its own domain"

# ts_clk to adc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ts_timebase.sync_capture"]
reason = "the sync pulse, taken by ts_clk, crosses in a two-stage synchronizer before its edge is detected"

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_timebase.count_gray"]
reason = "the timestamp crosses as a Gray code, one synchronizer a bit: it changes one bit at a ts_clk edge, and clears, at a ts_clk edge, only while the ts_clk reset state, which crosses a ts_clk period ahead of the clear, has the adc_clk side stage zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_rst.u_srst_sync.second_stage"]
reason = "the ts_clk reset state, so that a ts_rst_n alone starts no window and a window start stages a zero timestamp while the time base may clear its count"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits, which the slave does not use"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is always 0"

# The SoC grid meets the met5 straps at both edges of the block, so each strap is fed 1 um inside
# the die at its west and east end.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
corner = "tt_025C_1v80"
