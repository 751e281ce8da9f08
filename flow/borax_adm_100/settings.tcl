# Flow settings of the 100 MHz speed grade borax_adm_100, over flow/settings.tcl

# floorplan
# On the trial full pass of the grade's netlist at 10 ns (runs, record 36) the tree, port buffers
# and repair grew the scan netlist's cell area by 10.7%, as at 80 MHz. With that growth a core of
# 471 rows gives 48.10% routed and one of 470 rows 48.63%, so the aim takes the first, inside the
# window of 48.0 to 48.3%.
set utilization_aim 0.4815
set routed_growth 1.107
# The outline stays that of the first full pass (run 37), 1,955.68 by 1,303.84 um, a core of 472
# rows, whatever the netlist's area.
set outline_core_rows 472

# clock trunk
set trunk_plan_file [file join [file dirname [info script]] trunk_plan.tcl]

# clock trees
# As in release 1.2, a finer gate of synthesis with at most 24 registers within 120 um (half
# perimeter) drives them through one clkbuf_8.
set clock_gate_leaf_cell sky130_fd_sc_hd__clkbuf_8
set clock_gate_leaf_sinks 24
set clock_gate_leaf_span 120.0

# ECO
# scan_en and test_mode are held by case analysis in both modes, so the limits' repair sees their
# nets only with it lifted, as in releases 1.2 and 2.0.
set eco_case_ports {scan_en test_mode}

# placement
# The grade's netlist needs 63.3% of the free area outside the partial blockages at the least,
# over the block's target of 62%, so the placer spread the band's overflow into the strips beside
# the tables' far edges. On the first pass of run 37, half of a tone-2 mixer's adder stood in the
# north strip, 450 um across u_table_0 from the rest, and the placed timing missed by 2.32 ns.
set placement_density 0.66
