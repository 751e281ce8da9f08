# adc_clk trunk plan of borax_adm5 at ss_100C_1v60

# A gate's target arrival is the planned insertion less its region's latency, as for the four-tone
# block. The trunk leaves the adc_clk pin above u_capture_1 and runs east along the band's centre
# line from the macro's east edge to the corridor. A location is a share of the core width from its
# west edge and an offset in um from the band's centre line.
# The first plan took the four-tone block's region latencies (1.35, 1.7, 1.55, 1.05 and 1.4 ns) and
# an insertion of 3.2 ns. Its first tree (runs, record 24) measured 1.8 to 2.0 ns below the demodulator
# gate, 1.7 to 1.85 below post-processing, 2.2 to 2.3 below the tables, which reach across the whole
# die, 1.55 to 1.75 below the capture gate, whose buffers stand at both ends of the band, and 1.3 to
# 1.35 below the host gate. The gates were then held late by delay cells to their planned arrivals.
# This revision takes those latencies, and the arrivals that the trunk gives without delay cells,
# and aims the common insertion at the tables' late sinks, so that the skew stays within its limit
# where the insertion cannot.
set trunk_insertion 3.85

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.36            0.0          2.00            1.85
    u_cg_post       0.62            0.0          1.85            2.00
    u_cg_table      0.52            0.0          2.25            1.60
    u_cg_capture    0.58          -60.0          1.75            2.10
    u_cg_host       0.74          100.0          1.35            2.50
}
