# Bad input: a trunk plan with a sixth gate, u_cg_spare, that the layout does not hold

set trunk_insertion 3.2

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.20            0.0          1.35            1.85
    u_cg_post       0.56            0.0          1.70            1.50
    u_cg_table      0.42            0.0          1.55            1.65
    u_cg_capture    0.76          -60.0          1.05            2.15
    u_cg_host       0.74          100.0          1.40            1.80
    u_cg_spare      0.90            0.0          1.40            1.80
}
