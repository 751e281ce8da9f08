# Bad input: a trunk plan whose gate targets of 0.5 ns no trunk across the core can reach

# gate          core width share  band offset  region latency  target arrival
set trunk_plan {
    u_cg_demod      0.25            0.0          2.5             0.5
    u_cg_post       0.50            0.0          2.5             0.5
    u_cg_table      0.36            0.0          2.5             0.5
    u_cg_capture    0.86            0.0          2.5             0.5
    u_cg_host       0.55            120.0        2.5             0.5
}
