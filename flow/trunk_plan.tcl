# adc_clk trunk plan at ss_100C_1v60, written before placement

# Every adc_clk sink, SRAM clock pins included, is aimed at one insertion, so a gate's target
# arrival is that insertion less the latency of its region's tree. The trunk runs east from the
# adc_clk pin along the middle of the band between the macro rows. A location is a share of the
# core width from its west edge and an offset in um from the band's centre line (0.25 lies
# 510 um from the west edge of the planned 2,040 um core). Region latencies are estimates made
# before the tree: a few levels of clock buffers for the flops, and for the SRAM regions the
# long way to the clk1 pins on the far edges of the macros.
set trunk_insertion 3.2

# The first plan put u_cg_post at 0.50, west of most of its registers, whose tree then took
# 1.7 ns against 0.9 planned and set insertion at 3.64 ns and skew at 0.88 ns. The second moved
# it to 0.70. Over the two layouts since, the region trees took 1.35 and 1.17 ns (demod), 1.7 and
# 1.6 ns (post), 1.35 and 1.53 ns (table), 0.95 and 1.04 ns (capture), and 0.9 and 1.4 ns (host).
# A tree that comes out later than its plan cannot be sped up, while an early one takes delay
# cells, so the third plan took the longer latency of each region. In its layouts the trunk
# reached u_cg_post at 1.10 ns at the earliest, so with 1.8 ns below it the post-processing
# registers could not come in under 3.25 ns, and the skew to the rest, aimed at 3.0 ns, reached
# 0.61 ns. This fourth plan aims every sink at 3.2 ns, which leaves 0.3 ns under the limit.
# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.25            0.0          1.35            1.85
    u_cg_post       0.70            0.0          1.70            1.50
    u_cg_table      0.36            0.0          1.55            1.65
    u_cg_capture    0.86            0.0          1.05            2.15
    u_cg_host       0.55            120.0        1.40            1.80
}
