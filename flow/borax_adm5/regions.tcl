# Regions, keep-outs, pins and strap offsets of borax_adm5

# regions
set band_bottom [microns [[$table_2 getBBox] yMax]]
set band_top [microns [[$table_0 getBBox] yMin]]
set band_west [microns [[$capture_1 getBBox] xMax]]
set corridor_west [microns [[$table_1 getBBox] xMax]]
set corridor_east [microns [[$table_4 getBBox] xMin]]
set column_east [microns [[$table_4 getBBox] xMax]]
set pocket_bottom [microns [[$capture_0 getBBox] yMax]]
puts [format "band %.1f x %.1f um east of u_capture_1, corridor %.1f um, pocket %.1f x %.1f um, neck %.1f um tall" \
    [expr {$corridor_east - $band_west}] [expr {$band_top - $band_bottom}] [expr {$corridor_east - $corridor_west}] \
    [expr {$core_urx - $corridor_west}] [expr {$core_ury - $pocket_bottom}] [expr {$pocket_bottom - $band_top}]]
puts [format "u_capture_1 leaves %.1f um above and %.1f um below it, the east gap is %.1f um" \
    [expr {$band_top - [microns [[$capture_1 getBBox] yMax]]}] [expr {[microns [[$capture_1 getBBox] yMin]] - $band_bottom}] \
    [expr {$core_urx - $column_east}]]

# macro keep-outs
table_keepouts [concat $tables $captures]

# The gap between u_table_4 and u_capture_0 carries their clock and control nets, and the strip
# west of u_capture_1 its supply alone.
column_gap_blockage $table_4 $capture_0
set blockage [odb::dbBlockage_create $block [units $core_llx] [[$capture_1 getBBox] yMin] \
    [expr {[[$capture_1 getBBox] xMin] - [units $macro_halo]}] [[$capture_1 getBBox] yMax]]
$blockage setSoft
# Partial blockages hold the pocket to the host logic, keep the neck for wires, and leave the
# corridor beside u_table_4 and the east gap to its port registers, the strips beside u_capture_1
# to its own registers and the converter nets, and the edge gaps to the row tables' far-side
# registers. Without them the demodulator bank spread into the strips beside u_capture_1, whose
# nets then overflowed the strips' 250 tracks.
density_blockages [list \
    pocket $corridor_west $pocket_bottom $core_urx $core_ury $pocket_max_density \
    neck $corridor_west $band_top $corridor_east $pocket_bottom $neck_max_density \
    corridor_south $corridor_west $core_lly $corridor_east $band_bottom $corridor_south_max_density \
    east_gap $column_east $core_lly $core_urx $pocket_bottom $east_gap_max_density \
    capture_north $core_llx [microns [[$capture_1 getBBox] yMax]] $band_west $band_top $capture_strip_max_density \
    capture_south $core_llx $band_bottom $band_west [microns [[$capture_1 getBBox] yMin]] $capture_strip_max_density \
    north_gap $core_llx [microns [[$table_0 getBBox] yMax]] $corridor_west $core_ury $edge_gap_max_density \
    south_gap $core_llx $core_lly $corridor_west [microns [[$table_2 getBBox] yMin]] $edge_gap_max_density]

foreach inst [concat $tables $captures] { $inst setPlacementStatus FIRM }
check_macros [list $table_0 R0 $table_1 R0 $table_2 MX $table_3 MX $table_4 [$table_4 getOrient] \
    $capture_0 [$capture_0 getOrient] $capture_1 $capture_1_orient]

# pins
# A layout that keeps an earlier release's pins takes their shapes from its abstract.
if {[info exists pin_shapes_lef]} {
    source [file join [file dirname [info script]] .. pins_from_lef.tcl]
} else {
    # The north pins sit over the pocket and the test pins over the corridor's south end. On the west
    # edge the measurement channel and adc_clk enter above u_capture_1 and the reference channel below it.
    set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.2f-%.2f" \
        [expr {$corridor_west + $pin_edge_keepout}] [expr {$core_urx - $pin_edge_keepout}]]
    set_io_pin_constraint -pin_names [port_names $south_pins] -region [format "bottom:%.2f-%.2f" \
        [expr {$corridor_west + $pin_edge_keepout}] [expr {$corridor_east - $pin_edge_keepout}]]

    set capture_top [microns [[$capture_1 getBBox] yMax]]
    set capture_bottom [microns [[$capture_1 getBBox] yMin]]
    lassign [lmap group $west_pins {port_names $group}] upper middle lower
    set_io_pin_constraint -pin_names $upper -region [format "left:%.2f-%.2f" [expr {$capture_top + 10}] [expr {$band_top - 2}]]
    set_io_pin_constraint -pin_names $middle -region [format "left:%.2f-%.2f" [expr {$capture_top + 3}] [expr {$capture_top + 8}]]
    set_io_pin_constraint -pin_names $lower -region [format "left:%.2f-%.2f" [expr {$band_bottom + 4}] [expr {$capture_bottom - 8}]]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# strap offsets
# The met5 straps lie over the top-edge supply bars of the column's turned macros: a power strap
# over the power bar and a ground strap over the ground bar 3.4 um above it.
proc top_bar {inst net_pin} { lindex [supply_bars $inst $net_pin] end }
lassign $met5_strap met5_width met5_pitch
set power_offset [expr {fmod([top_bar $table_4 vccd1] - $core_lly, $met5_pitch)}]
set pair_offset [expr {[top_bar $table_4 vssd1] - [top_bar $table_4 vccd1]}]
foreach inst [list $table_4 $capture_0] {
    foreach net_pin {vccd1 vssd1} offset [list $power_offset [expr {$power_offset + $pair_offset}]] {
        set miss [expr {fmod([top_bar $inst $net_pin] - $core_lly - $offset + 100 * $met5_pitch, $met5_pitch)}]
        if {min($miss, $met5_pitch - $miss) > 0.01} {
            error [format "power grid: the %s bar of %s misses its met5 strap by %.3f um" $net_pin [$inst getName] $miss]
        }
    }
}
puts [format "power grid: met5 power straps at %.3f um and ground straps %.3f um above them, each %.2f um" \
    $power_offset $pair_offset $met5_pitch]
