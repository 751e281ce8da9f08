# Fill, the final checkpoints and the GDS

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_db $results/5_eco.odb
set block [ord::get_db_block]

# Antenna repair can leave load cells whose outputs drive a net with no load and no wire, which
# timing then counts as a net without parasitics. Such nets are removed.
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbNet_destroy $net
    }
}

# fill
# Plain fill cells only: they carry nothing but the rails, so they cannot come near the routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area > $reports/final_area.rpt

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_*} $results/$design.final.v

# GDS
# KLayout reads the DEF with the LEFs that the layout was made with, takes every cell from its own
# GDS (the kit's standard cells and the SRAMs), and copies the block's pin shapes onto the drawing
# layers. A cell that no GDS supplies stops the merge.
set merge_script $results/merge_gds.py
set channel [open $merge_script w]
puts $channel {import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for gds in gds_files.split():
    layout.read(gds)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)
for metal in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(metal, 16)
    if pins is not None:
        top.shapes(layout.layer(metal, 20)).insert(top.shapes(pins))
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print("wrote %s, top cell %s" % (gds_out, top.name))
}
close $channel
exec $::env(KLAYOUT) -zz -r $merge_script \
    -rd tech_file=$::env(KLAYOUT_TECH) \
    -rd lef_files=[join [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)]] \
    -rd def_file=$results/6_final.def \
    -rd gds_files=[join [concat $::env(CELL_GDS) $::env(SRAM_GDS)]] \
    -rd gds_out=$results/6_final.gds >@ stdout 2>@ stderr
