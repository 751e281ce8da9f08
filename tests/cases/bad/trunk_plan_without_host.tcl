# Bad input: a trunk plan that leaves out u_cg_host, which the layout still holds

set trunk_insertion 3.2

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.25            0.0          1.35            1.85
    u_cg_post       0.70            0.0          1.70            1.50
    u_cg_table      0.36            0.0          1.55            1.65
    u_cg_capture    0.86            0.0          1.05            2.15
}
