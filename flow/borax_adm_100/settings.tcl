# Flow settings of the 100 MHz speed grade borax_adm_100, over flow/settings.tcl

# floorplan
set outline_core_rows 467

# pins
set pin_shapes_lef views/borax_adm.lef

# clock trunk
set trunk_plan_file flow/borax_adm_lp/trunk_plan.tcl
