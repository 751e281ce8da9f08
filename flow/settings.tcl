# Flow settings for borax_adm, by stage

# design
set design borax_adm
set threads 8

# floorplan
# Utilization counts standard cells and taps over the core less the macros, on the routed database.
# The outline is sized for the cells that the tree, the port buffers and repair add after it: the
# first full pass grew the scan netlist's cell area by 11% (runs, record 06).
set target_utilization 0.48
set utilization_aim 0.485
set routed_growth 1.11
set utilization_tolerance 0.01
set aspect_ratio 1.5
set core_margin 10.0
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14


# macros
set macro_script [file join [file dirname [info script]] macro_rows.tcl]
set region_script [file join [file dirname [info script]] macro_regions.tcl]
# Tables in two rows in the west part of the die, north R0 and south MX, port-0 edges facing the band.
# The capture buffers stand in a column at the east edge, turned a quarter turn with their port-0
# edges facing west. Widths in um, west to east.
set table_master sky130_sram_2kbyte_1rw1r_32x512_8
set capture_master sky130_sram_1kbyte_1rw1r_32x256_8
set table_west_gap 15.0
set table_channel 40.0
set corridor_width 90.0
set capture_east_strip 5.0
set capture_gap 20.0
set capture_orient R270
set macro_edge_gap 17.0
# Rows in a gap under 14 um get no taps and are removed, so the south gap is wider: the far-side
# read registers of the south tables and the idle port's ties of u_capture_1 need rows there.
set macro_south_gap 24.0
# A table's top edge sits 0.8 um above a multiple of 6.9 um, where sky130 SRAM pins were seen to route.
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_halo 5.0
# Rows at the band ends of the table channel stay open for the registers at the macro pins.
set channel_register_rows 8

# clock trunk
set trunk_plan_file [file join [file dirname [info script]] trunk_plan.tcl]

# pins
set pin_layers_vertical {met2 met4}
set pin_layers_horizontal {met3}
set pin_edge_keepout 2.0
set west_pins {{adc_meas[*]} {adc_clk adc_rst_n} {adc_ref[*]}}
set north_pins {ts_clk ts_rst_n ts_sync cfg_clk cfg_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq
    res_valid res_ready {res_data[*]}}
set south_pins {{scan_in[*]} scan_en test_mode {scan_out[*]}}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_strap {1.6 27.14 13.57}
# met5 width and pitch; the floorplan sets the offsets from the capture buffers' supply bars
set met5_strap {1.6 26.6}

# scan
set scan_chains 8
set lockup_latch sky130_fd_sc_hd__dlxtn_1
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
}

# placement
set placement_density 0.62
set pocket_max_density 30
set neck_max_density 20
set corridor_south_max_density 15
set edge_gap_max_density 30
set routing_layers met1-met4
set clock_routing_layers met3-met4

# routing
# Capacity is held back on the lower layers, where the cells' pins crowd, so that detailed
# routing finds room where the global routes go.
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# ECO
# scan_en and test_mode are held by case analysis in both modes, so the limits' repair sees their
# nets only with it lifted. Rebuilt without it, the four-tone block's test_mode inverters came out
# at 1.507 ns of slew at ss, over sign-off's 1.5.
set eco_case_ports {scan_en test_mode}

# The four-tone block's own settings, which no variant reads
if {![info exists ::env(FLOW_VARIANT)] || $::env(FLOW_VARIANT) eq ""} {
    # Release 1.1's outline, a core of 467 rows, and its signal pins, shape for shape, from the
    # committed abstract, which every build writes again with the same pins.
    set outline_core_rows 467
    set pin_shapes_lef views/borax_adm.lef
}

# A derivative's settings, read over these
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}
