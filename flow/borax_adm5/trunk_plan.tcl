# adc_clk trunk plan of borax_adm5 at ss_100C_1v60

# A gate's target arrival is the planned insertion less its region's latency, as for the four-tone
# block. A location is a share of the core width from its west edge and an offset in um from the
# band's centre line.
# Every branch aims its mean at 3.25 ns. The clock stage stops when the latest sink, SRAM clock pins
# at their later edge, comes out after 3.5 ns, the target itself.
set trunk_insertion 3.25
set insertion_limit 3.5

# The table gate is split by where its SRAM clock pins are. One gate of its own stood at 0.52 of
# the core width, and its tree reached back across the die to the west tables' clk0 pins (runs,
# record 25). The pins fall into three groups: clk0 of u_table_0 and u_table_2 on the die's west
# edge beside the adc_clk pin, the four pins round the channel between the west and east tables,
# and the tables' far clk1 pins by the corridor with u_table_4's two pins in the east column.
# u_cg_table keeps the channel group and its enable flop. The west clone stands in the strip above
# u_capture_1 beside the adc_clk pin, since the strip along the west edge is kept free of cells.
set gate_clones {
    u_cg_table_west  u_cg_table  {u_table_0.u_sram/clk0 u_table_2.u_sram/clk0}
    u_cg_table_east  u_cg_table  {u_table_1.u_sram/clk1 u_table_3.u_sram/clk1
                                  g_tone_4.u_table_4.u_sram/clk0 g_tone_4.u_table_4.u_sram/clk1}
}

# The trunk's clkinv_16 stages take 0.2 to 0.27 ns each whatever their length, because the taps
# on each stretch load them, while 450 um of met4 adds under 5 ps. So the gates east of 0.55 of
# the core width get lines of their own, each a single clkinv_16 beside the root that drives the
# way to its gate's tap with no other load (an express stretch longer than the core). Every line
# and gate that the root feeds starts at such an inverter, so that the root drives short stubs.
set trunk_express {u_cg_post u_cg_table_east u_cg_capture u_cg_host}
set express_stretch 2500.0
set trunk_root_heads 1

# Region latencies are those of the tree below each gate on the placed design (runs, record 28).
# gate            core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod        0.36            0.0          1.65            1.60
    u_cg_post         0.62            0.0          1.55            1.70
    u_cg_table        0.344           0.0          1.60            1.65
    u_cg_table_west   0.005         223.0          1.05            2.20
    u_cg_table_east   0.731           0.0          1.45            1.80
    u_cg_capture      0.58          -60.0          1.55            1.70
    u_cg_host         0.74          100.0          1.35            1.90
}
