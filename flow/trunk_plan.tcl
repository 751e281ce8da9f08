# adc_clk trunk plan at ss_100C_1v60, written before placement

# Every adc_clk sink, SRAM clock pins included, is aimed at 3.0 ns of insertion, so a gate's
# target arrival is 3.0 ns less the latency of its region's tree. The trunk runs east from the
# adc_clk pin along the middle of the band between the macro rows. A location is a share of the
# core width from its west edge and an offset in um from the band's centre line (0.25 lies
# 510 um from the west edge of the planned 2,040 um core). Region latencies are estimates made
# before the tree: a few levels of clock buffers for the flops, and for the SRAM regions the
# long way to the clk1 pins on the far edges of the macros.
set trunk_insertion 3.0

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.25            0.0          1.0             2.0
    u_cg_post       0.50            0.0          0.9             2.1
    u_cg_table      0.36            0.0          1.4             1.6
    u_cg_capture    0.86            0.0          1.2             1.8
    u_cg_host       0.55            120.0        0.8             2.2
}
