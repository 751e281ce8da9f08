# Flow settings of the five-tone derivative borax_adm5, over flow/settings.tcl

set design borax_adm5

# floorplan
set macro_script [file join [file dirname [info script]] macros.tcl]
set region_script [file join [file dirname [info script]] regions.tcl]

# clock trunk
set trunk_plan_file [file join [file dirname [info script]] trunk_plan.tcl]
