# adc_clk trunk plan of borax_adm5 at ss_100C_1v60, written before placement

# A gate's target arrival is the planned insertion less its region's latency, as for the four-tone
# block. The trunk leaves the adc_clk pin above u_capture_1 and runs east along the band's centre
# line from the macro's east edge to the corridor. A location is a share of the core width from its
# west edge and an offset in um from the band's centre line.
set trunk_insertion 3.2

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.36            0.0          1.35            1.85
    u_cg_post       0.62            0.0          1.70            1.50
    u_cg_table      0.52            0.0          1.55            1.65
    u_cg_capture    0.58          -60.0          1.05            2.15
    u_cg_host       0.74          100.0          1.40            1.80
}
