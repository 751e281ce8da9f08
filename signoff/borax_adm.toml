# Sign-off of borax_adm as built by the flow in the Makefile
include = "signoff/borax_adm.limits.toml"
design = "design.json"
# The back end routes six SRAMs and some 45,000 cells, so every tool gets twice its usual time.
patience = 2
# cfg_clk is the SoC's divide-by-two of adc_clk, edge-aligned at the pins.
related_clocks = [["adc_clk", "cfg_clk"]]

# build is the flow's folder; a run on another copy of it names that copy with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/results/borax_adm.synth.v"
def = "$build/results/6_final.def"
gds = "$build/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Hand-off views, copied into views/ by make release-views. A rebuild must give them again.
# The GDS and the SPEF files are built for the hand-off but not committed, for their size.
[[rebuilt]]
committed = "views/borax_adm.*.lib"
built = "$build/results/borax_adm.*.lib"

[[rebuilt]]
committed = "views/borax_adm.lef"
built = "$build/results/borax_adm.lef"

[[rebuilt]]
committed = "views/borax_adm.func.sdc"
built = "$build/results/borax_adm.func.sdc"

[[rebuilt]]
committed = "views/borax_adm.shift.sdc"
built = "$build/results/borax_adm.shift.sdc"

[[rebuilt]]
committed = "views/borax_adm.final.v"
built = "$build/results/borax_adm.final.v"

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
reason = "the timestamp crosses as a Gray code, one synchronizer a bit, so one bit changes a ts_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ts_rst.u_srst_sync.second_stage"]
reason = "the ts_clk reset state, so that a ts_rst_n alone starts no window"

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
sources.VDD = [
    ["met5", 1.00, 38.08], ["met5", 2048.52, 38.08], ["met5", 1.00, 65.28], ["met5", 2048.52, 65.28],
    ["met5", 1.00, 92.48], ["met5", 2048.52, 92.48], ["met5", 1.00, 119.68], ["met5", 2048.52, 119.68],
    ["met5", 1.00, 146.88], ["met5", 2048.52, 146.88], ["met5", 1.00, 174.08], ["met5", 2048.52, 174.08],
    ["met5", 1.00, 201.28], ["met5", 2048.52, 201.28], ["met5", 1.00, 228.48], ["met5", 2048.52, 228.48],
    ["met5", 1.00, 255.68], ["met5", 2048.52, 255.68], ["met5", 1.00, 282.88], ["met5", 2048.52, 282.88],
    ["met5", 1.00, 310.08], ["met5", 2048.52, 310.08], ["met5", 1.00, 337.28], ["met5", 2048.52, 337.28],
    ["met5", 1.00, 364.48], ["met5", 2048.52, 364.48], ["met5", 1.00, 391.68], ["met5", 2048.52, 391.68],
    ["met5", 1.00, 418.88], ["met5", 2048.52, 418.88], ["met5", 1.00, 446.08], ["met5", 2048.52, 446.08],
    ["met5", 1.00, 473.28], ["met5", 2048.52, 473.28], ["met5", 1.00, 500.48], ["met5", 2048.52, 500.48],
    ["met5", 1.00, 527.68], ["met5", 2048.52, 527.68], ["met5", 1.00, 554.88], ["met5", 2048.52, 554.88],
    ["met5", 1.00, 582.08], ["met5", 2048.52, 582.08], ["met5", 1.00, 609.28], ["met5", 2048.52, 609.28],
    ["met5", 1.00, 636.48], ["met5", 2048.52, 636.48], ["met5", 1.00, 663.68], ["met5", 2048.52, 663.68],
    ["met5", 1.00, 690.88], ["met5", 2048.52, 690.88], ["met5", 1.00, 718.08], ["met5", 2048.52, 718.08],
    ["met5", 1.00, 745.28], ["met5", 2048.52, 745.28], ["met5", 1.00, 772.48], ["met5", 2048.52, 772.48],
    ["met5", 1.00, 799.68], ["met5", 2048.52, 799.68], ["met5", 1.00, 826.88], ["met5", 2048.52, 826.88],
    ["met5", 1.00, 854.08], ["met5", 2048.52, 854.08], ["met5", 1.00, 881.28], ["met5", 2048.52, 881.28],
    ["met5", 1.00, 908.48], ["met5", 2048.52, 908.48], ["met5", 1.00, 935.68], ["met5", 2048.52, 935.68],
    ["met5", 1.00, 962.88], ["met5", 2048.52, 962.88], ["met5", 1.00, 990.08], ["met5", 2048.52, 990.08],
    ["met5", 1.00, 1017.28], ["met5", 2048.52, 1017.28], ["met5", 1.00, 1044.48], ["met5", 2048.52, 1044.48],
    ["met5", 1.00, 1071.68], ["met5", 2048.52, 1071.68], ["met5", 1.00, 1098.88], ["met5", 2048.52, 1098.88],
    ["met5", 1.00, 1126.08], ["met5", 2048.52, 1126.08], ["met5", 1.00, 1153.28], ["met5", 2048.52, 1153.28],
    ["met5", 1.00, 1180.48], ["met5", 2048.52, 1180.48], ["met5", 1.00, 1207.68], ["met5", 2048.52, 1207.68],
    ["met5", 1.00, 1234.88], ["met5", 2048.52, 1234.88], ["met5", 1.00, 1262.08], ["met5", 2048.52, 1262.08],
    ["met5", 1.00, 1289.28], ["met5", 2048.52, 1289.28], ["met5", 1.00, 1316.48], ["met5", 2048.52, 1316.48],
    ["met5", 1.00, 1343.68], ["met5", 2048.52, 1343.68],
]
sources.VSS = [
    ["met5", 1.00, 24.48], ["met5", 2048.52, 24.48], ["met5", 1.00, 51.68], ["met5", 2048.52, 51.68],
    ["met5", 1.00, 78.88], ["met5", 2048.52, 78.88], ["met5", 1.00, 106.08], ["met5", 2048.52, 106.08],
    ["met5", 1.00, 133.28], ["met5", 2048.52, 133.28], ["met5", 1.00, 160.48], ["met5", 2048.52, 160.48],
    ["met5", 1.00, 187.68], ["met5", 2048.52, 187.68], ["met5", 1.00, 214.88], ["met5", 2048.52, 214.88],
    ["met5", 1.00, 242.08], ["met5", 2048.52, 242.08], ["met5", 1.00, 269.28], ["met5", 2048.52, 269.28],
    ["met5", 1.00, 296.48], ["met5", 2048.52, 296.48], ["met5", 1.00, 323.68], ["met5", 2048.52, 323.68],
    ["met5", 1.00, 350.88], ["met5", 2048.52, 350.88], ["met5", 1.00, 378.08], ["met5", 2048.52, 378.08],
    ["met5", 1.00, 405.28], ["met5", 2048.52, 405.28], ["met5", 1.00, 432.48], ["met5", 2048.52, 432.48],
    ["met5", 1.00, 459.68], ["met5", 2048.52, 459.68], ["met5", 1.00, 486.88], ["met5", 2048.52, 486.88],
    ["met5", 1.00, 514.08], ["met5", 2048.52, 514.08], ["met5", 1.00, 541.28], ["met5", 2048.52, 541.28],
    ["met5", 1.00, 568.48], ["met5", 2048.52, 568.48], ["met5", 1.00, 595.68], ["met5", 2048.52, 595.68],
    ["met5", 1.00, 622.88], ["met5", 2048.52, 622.88], ["met5", 1.00, 650.08], ["met5", 2048.52, 650.08],
    ["met5", 1.00, 677.28], ["met5", 2048.52, 677.28], ["met5", 1.00, 704.48], ["met5", 2048.52, 704.48],
    ["met5", 1.00, 731.68], ["met5", 2048.52, 731.68], ["met5", 1.00, 758.88], ["met5", 2048.52, 758.88],
    ["met5", 1.00, 786.08], ["met5", 2048.52, 786.08], ["met5", 1.00, 813.28], ["met5", 2048.52, 813.28],
    ["met5", 1.00, 840.48], ["met5", 2048.52, 840.48], ["met5", 1.00, 867.68], ["met5", 2048.52, 867.68],
    ["met5", 1.00, 894.88], ["met5", 2048.52, 894.88], ["met5", 1.00, 922.08], ["met5", 2048.52, 922.08],
    ["met5", 1.00, 949.28], ["met5", 2048.52, 949.28], ["met5", 1.00, 976.48], ["met5", 2048.52, 976.48],
    ["met5", 1.00, 1003.68], ["met5", 2048.52, 1003.68], ["met5", 1.00, 1030.88], ["met5", 2048.52, 1030.88],
    ["met5", 1.00, 1058.08], ["met5", 2048.52, 1058.08], ["met5", 1.00, 1085.28], ["met5", 2048.52, 1085.28],
    ["met5", 1.00, 1112.48], ["met5", 2048.52, 1112.48], ["met5", 1.00, 1139.68], ["met5", 2048.52, 1139.68],
    ["met5", 1.00, 1166.88], ["met5", 2048.52, 1166.88], ["met5", 1.00, 1194.08], ["met5", 2048.52, 1194.08],
    ["met5", 1.00, 1221.28], ["met5", 2048.52, 1221.28], ["met5", 1.00, 1248.48], ["met5", 2048.52, 1248.48],
    ["met5", 1.00, 1275.68], ["met5", 2048.52, 1275.68], ["met5", 1.00, 1302.88], ["met5", 2048.52, 1302.88],
    ["met5", 1.00, 1330.08], ["met5", 2048.52, 1330.08],
]
