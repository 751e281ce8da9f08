# adc_clk trunk plan at ss_100C_1v60, written before placement

# Every adc_clk sink, SRAM clock pins included, is aimed at one insertion, so a gate's target
# arrival is that insertion less the latency of its region's tree. The trunk runs east from the
# adc_clk pin along the middle of the band between the table rows, to the capture column at the
# band's east end. A location is a share of the core width from its west edge and an offset in um
# from the band's centre line (0.40 lies 768 um from the west edge of the planned 1,920 um core).
# Region latencies are estimates made before the tree, from the region trees of the first floorplan:
# 1.35 ns for the demodulator bank, 1.7 ns for post-processing, whose registers spread furthest,
# 1.55 ns for the tables (the long way to the clk1 pins on their far edges), 1.05 ns for the capture
# buffers and their port registers, and 1.4 ns for the host registers.
set trunk_insertion 3.2

# The capture buffers and the host registers stand at the band's east end, beside the neck that
# leads to the host pocket, with u_cg_host north of the centre line and u_cg_capture south of it,
# toward the capture buffers' port-0 pins. Post-processing and the table port logic fill the middle
# of the band, east of the demodulator bank.
# Post-processing's gate is split as in the power-recovery layout. Rebuilt with the timestamp mend,
# the block placed the CORDIC's input registers in the strip below the south tables and in the
# corridor east of u_table_3, and their branch set the insertion at 3.70 ns (runs, record 39). The
# clone stands at the foot of the corridor, where release 1.2's does, and takes the loads of the
# post-processing gate that lie in its box, in um: x0 y0 x1 y1.
set gate_clones {
    u_cg_post_south u_cg_post {}
}
set gate_clone_boxes {
    u_cg_post_south {0.0 0.0 1935.0 380.0}
}
# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.20            0.0          1.35            1.85
    u_cg_post       0.56            0.0          1.70            1.50
    u_cg_post_south 0.747        -628.32         1.59            1.61
    u_cg_table      0.42            0.0          1.55            1.65
    u_cg_capture    0.76          -60.0          1.05            2.15
    u_cg_host       0.74          100.0          1.40            1.80
}
