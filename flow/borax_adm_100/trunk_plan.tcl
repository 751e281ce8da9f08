# adc_clk trunk plan of borax_adm_100 at ss_100C_1v60, written before placement

# As for the four-tone block, every adc_clk sink aims at one insertion, and a gate's target arrival
# is that insertion less the latency of its region's tree. A location is a share of the core width
# from its west edge and an offset in um from the band's centre line. The outline is 1,955.68 by
# 1,303.84 um, a core of 471 rows.
set trunk_insertion 3.25

# Gate clones as in release 1.2, by where their registers lie: the post-processing registers in the
# strip below the south tables and in the corridor, and the tables' far-side read registers in the
# strips above the north tables and below the south ones. The boxes follow the grade's core, whose
# top edge lies at 1,292.00 um, and the clones stand in the strips' outer rows.
set gate_clones {
    u_cg_post_south   u_cg_post   {}
    u_cg_table_north  u_cg_table  {u_table_0.u_sram/clk1 u_table_1.u_sram/clk1}
    u_cg_table_south  u_cg_table  {u_table_2.u_sram/clk1 u_table_3.u_sram/clk1}
}
# box of the loads that a clone takes, in um: x0 y0 x1 y1
set gate_clone_boxes {
    u_cg_post_south   {0.0 0.0 1955.68 380.0}
    u_cg_table_north  {0.0 1013.6 1955.68 1303.84}
    u_cg_table_south  {0.0 0.0 1955.68 300.0}
}

# Region latencies are those of a trial of this plan on the grade's netlist before the ECO's
# clock trim (runs, record 37, trial C), from each gate's output to the middle of its region's
# sinks: 2.26 ns for the demodulator bank, 1.70 ns for post-processing's band and 1.39 ns for its
# south strip, 1.36 ns for the tables' band side, 1.02 and 0.97 ns for their north and south
# sides, 1.23 ns for the capture buffers and 0.91 ns for the host registers. There the north
# tables' far side came at 3.41 ns behind a gate aimed at 2.14 ns, and the ECO's trim took 0.27 ns
# off it, which moved their clk1 pins early of the band's registers.
# gate             core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod        0.20            0.0          2.26            0.99
    u_cg_post         0.56            0.0          1.70            1.55
    u_cg_post_south   0.747        -636.48         1.39            1.86
    u_cg_table        0.42            0.0          1.36            1.89
    u_cg_table_north  0.375         636.48         1.02            2.23
    u_cg_table_south  0.375        -636.48         0.97            2.28
    u_cg_capture      0.76          -60.0          1.23            2.02
    u_cg_host         0.74          100.0          0.91            2.34
}
