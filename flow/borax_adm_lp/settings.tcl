# Flow settings of the power-recovery layout borax_adm_lp, over flow/settings.tcl

# routing
# On the global routes only failing paths are repaired. A whole-design sizing there, on paths
# that met, grew the first trial's logic by 7,000 um2 and its power by about 0.7 mW.
set route_setup_options {-few_cells}
