# Global placement, scan stitching and design repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_stage.tcl]
read_db $results/1_floorplan.odb
strict_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc units {value} { expr {round($value * $::dbu)} }
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# first placement
global_placement -timing_driven -density $placement_density

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $placement_density

# The partial blockages only steer global placement. The legalizer would count the taps
# under them as misplaced, so they go once the cells are spread.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# repair
# scan_en is held by case analysis in the functional constraints, so its tree needs a repair that
# takes in such ports.
# Where settings ask for it, each load of a tie cell gets a tie cell of its own beside it, since a
# shared tie at one edge of the die was seen driving loads across it.
if {[info exists split_tie_cells] && $split_tie_cells} {
    repair_tie_fanout -separation 1
}
estimate_parasitics -placement
repair_design_with_held_ports
global_connect

# checks
check_supplies
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
check_constrained $reports/global_check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $results/2_global.odb
write_def $results/2_global.def
