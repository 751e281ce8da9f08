# Flow settings of the power-recovery layout borax_adm_lp, over flow/settings.tcl

# floorplan
# Release 1.2 keeps release 1.1's outline, 1,934.98 by 1,290.24 um, whatever its cell area: the
# outline is built for a core of 467 rows (1,270.24 um, of which the rows take 466) and the die at
# 3:2 around it.
set outline_core_rows 467

# pins
# Release 1.1's signal pins, shape for shape, from its committed abstract: placed anew for the
# release 1.2 netlist, adc_meas[0] moved from y 761.79 to 719.63 um (run 34).
set pin_shapes_lef views/borax_adm.lef

# clock trunk
set trunk_plan_file [file join [file dirname [info script]] trunk_plan.tcl]

# clock trees
# A finer gate of synthesis with at most 24 registers within 120 um (half perimeter) drives them
# through one clkbuf_8, in place of the head and leaf inverters of 16 that the tree builder gave
# each of them.
set clock_gate_leaf_cell sky130_fd_sc_hd__clkbuf_8
set clock_gate_leaf_sinks 24
set clock_gate_leaf_span 120.0

# clock-stage repair
# The setup repair after the tree leaves out its finish, as in trial 9 of run 34, the layout of
# release 1.2. On trial 8, with it, the repair's last row took the worst slack from +0.218 to
# +0.629 ns and resized 700 cells more, and utilization came out at 49.08%; trial 9 also had a
# revised plan, so what the option alone changed was not measured.
set cts_setup_options {-skip_last_gasp}

# ECO
# scan_en and test_mode are held by case analysis in both modes, so the limits' repair sees their
# nets only with it lifted, as in the derivative. Without it, trial 9's test_mode net reached the
# north table clone's test input at 2.095 ns of slew at ss (limit 1.5, sign-off's electrical).
set eco_case_ports {scan_en test_mode}

# routing
# On the global routes only failing paths are repaired. A whole-design sizing there, on paths
# that met, grew the first trial's logic by 7,000 um2 and its power by about 0.7 mW.
set route_setup_scope failing
