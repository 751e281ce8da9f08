# Detailed placement and the placed timing report

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_stage.tcl]
read_db $results/2_global.odb
strict_sdc $::env(SDC)

# Tie cells beside some cells break the kit's npc.2 rule, so they keep a site free on each side.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_constrained $reports/detail_check_setup.rpt

# timing at ss_100C_1v60 with derates and uncertainty, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/detail_timing.rpt
report_tns -digits 3 >> $reports/detail_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $reports/detail_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/detail_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/detail_timing.rpt
report_design_area >> $reports/detail_timing.rpt

write_db $results/3_detail.odb
write_def $results/3_detail.def
write_verilog $results/3_detail.v
