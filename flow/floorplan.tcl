# Floorplan: outline, macro rows, pins, taps, power grid, scan flops and regional gates

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] check_stage.tcl]

read_verilog $::env(NETLIST)
link_design $design
strict_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# Flops become scan flops right after the floorplan, so the outline is sized for their scan twins.
set scan_growth 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_(\d+)$} $name -> family drive] && [dict exists $scan_twins $family]} {
        set twin [[ord::get_db] findMaster "[dict get $scan_twins $family]_$drive"]
        if {$twin eq "NULL"} { error "no scan twin for $name" }
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area [$inst getMaster]]}]
    }
}
puts [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# macros
set tables {}
set captures {}
foreach entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {
    lassign $entry name inst
    set master_name [[$inst getMaster] getName]
    switch -- $master_name \
        $table_master { lappend tables $inst } \
        $capture_master { lappend captures $inst } \
        default { error "unexpected macro $name of $master_name" }
}
if {[llength $tables] != 4 || [llength $captures] != 2} {
    error "expected four tables and two capture buffers, found [llength $tables] and [llength $captures]"
}
lassign $tables table_0 table_1 table_2 table_3
lassign $captures capture_0 capture_1
set north_row [list $table_0 $table_1]
set south_row [list $table_2 $table_3]
set table_width [microns [[$table_0 getMaster] getWidth]]
set table_height [microns [[$table_0 getMaster] getHeight]]
# turned a quarter turn, so the capture buffer's height is its master's width
set capture_width [microns [[$capture_0 getMaster] getHeight]]
set capture_height [microns [[$capture_0 getMaster] getWidth]]

# The core must hold two tables, the channel, the corridor and the capture column side by side.
set least_width [expr {$table_west_gap + 2 * $table_width + $table_channel + $corridor_width + $capture_width + $capture_east_strip}]

# Outline for a free area, with the macros placed and the rows cut.
proc build_outline {free_area} {
    global core_margin aspect_ratio row_height site_width site macro_area least_width block
    global table_west_gap table_channel capture_width capture_height capture_east_strip capture_gap capture_orient
    global table_width table_height macro_edge_gap macro_south_gap macro_top_grid macro_top_offset macro_halo
    global table_0 table_1 table_2 table_3 capture_0 capture_1 tap_master tap_distance

    # The die is exactly 3:2, so the core area is h * (aspect * h + 2 * margin * (aspect - 1)) for a core h tall.
    set area [expr {$free_area + $macro_area}]
    set extra [expr {2 * $core_margin * ($aspect_ratio - 1)}]
    set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect_ratio * $area)) / (2 * $aspect_ratio)}]

    # A core too narrow for the macros gets the least width and misses the utilization, which the floorplan check reports.
    set least_height [expr {($least_width + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin}]
    if {$height < $least_height} {
        puts [format "WARNING: %.0f um2 of free core gives a core %.1f um tall, below the %.1f um that the macros need" \
            $free_area $height $least_height]
        set height $least_height
    }
    set core_height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set die_width [expr {$aspect_ratio * $die_height}]
    set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
    set box [$block getCoreArea]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] llx lly urx ury

    # Tracks as the kit draws them
    make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
    make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
    make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
    make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
    make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
    make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

    # The width left over widens the corridor.
    if {$urx - $llx < $least_width - 1e-6} {
        error [format "core of %.1f um is narrower than the %.1f um that the macros need" [expr {$urx - $llx}] $least_width]
    }

    # table rows
    set top [expr {$ury - $macro_edge_gap}]
    set top [expr {floor(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set bottom [expr {$lly + $macro_south_gap}]
    set bottom [expr {ceil(($bottom - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set x [expr {$llx + $table_west_gap}]
    foreach north [list $table_0 $table_1] south [list $table_2 $table_3] {
        foreach inst [list $north $south] orient {R0 MX} y [list [expr {$top - $table_height}] $bottom] {
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation [units [snap_site $x]] [units $y]
            $inst setPlacementStatus FIRM
        }
        set x [expr {$x + $table_width + $table_channel}]
    }

    # capture column, u_capture_1 on the south edge gap and u_capture_0 above it
    # The two stand a whole number of met5 strap pitches apart, so that the straps lie over the
    # supply bars of both alike.
    set strap_pitch [lindex $::met5_strap 1]
    set x [expr {floor(($urx - $capture_east_strip - $capture_width - $llx) / $site_width) * $site_width + $llx}]
    set y [expr {ceil(($lly + $macro_south_gap - $lly) / $row_height) * $row_height + $lly}]
    set step [expr {ceil(($capture_height + $capture_gap) / $strap_pitch) * $strap_pitch}]
    foreach inst [list $capture_1 $capture_0] {
        $inst setPlacementStatus PLACED
        $inst setOrient $capture_orient
        $inst setLocation [units $x] [units $y]
        $inst setPlacementStatus FIRM
        set y [expr {$y + $step}]
    }

    tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
    return [list $llx $lly $urx $ury]
}

proc snap_site {x} {
    expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width}
}

# Taps take a share of the rows, found by a first outline and taken into the second.
set routed_area [expr {($cell_area + $scan_growth) * $routed_growth}]
set free_area [expr {$routed_area / $utilization_aim}]
build_outline $free_area
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        odb::dbInst_destroy $inst
    }
}
set tap_share [expr {$tap_area / $free_area}]
set free_area [expr {$routed_area / ($utilization_aim - $tap_share)}]
set core [build_outline $free_area]
lassign $core core_llx core_lly core_urx core_ury

set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set free_core [expr {$core_area - $macro_area}]
set die [$block getDieArea]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" \
    [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]] \
    [expr {[microns [expr {[$die xMax] - [$die xMin]}]] * [microns [expr {[$die yMax] - [$die yMin]}]]}] \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
puts [format "utilization %.4f now, %.4f planned after routing, with %.0f um2 of taps" \
    [expr {($cell_area + $scan_growth + $tap_area) / $free_core}] [expr {($routed_area + $tap_area) / $free_core}] $tap_area]

# regions
set band_bottom [microns [[$table_2 getBBox] yMax]]
set band_top [microns [[$table_0 getBBox] yMin]]
set corridor_west [microns [[$table_1 getBBox] xMax]]
set corridor_east [microns [[$capture_0 getBBox] xMin]]
set pocket_bottom [microns [[$capture_0 getBBox] yMax]]
puts [format "band %.1f x %.1f um, corridor %.1f um, pocket %.1f x %.1f um, neck %.1f um tall" \
    [expr {$corridor_east - $core_llx}] [expr {$band_top - $band_bottom}] [expr {$corridor_east - $corridor_west}] \
    [expr {$core_urx - $corridor_west}] [expr {$core_ury - $pocket_bottom}] [expr {$pocket_bottom - $band_top}]]

# macro keep-outs
# A hard halo round each macro keeps its pins reachable. The table channels get soft blockages
# that leave their ends at the die edges open for the registers at the far-side port-1 pins.
foreach inst [concat $tables $captures] {
    set box [$inst getBBox]
    set halo [units $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set open_depth [units [expr {$channel_register_rows * $row_height}]]
foreach {west east} [list $table_0 $table_1 $table_2 $table_3] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set y_min [expr {max([$west_box yMin], [$east_box yMin])}]
    set y_max [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$west eq $table_0} { set y_max [expr {$y_max - $open_depth}] } else { set y_min [expr {$y_min + $open_depth}] }
    set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + [units $macro_halo]}] $y_min \
        [expr {[$east_box xMin] - [units $macro_halo]}] $y_max]
    $blockage setSoft
}
# The west gap beside each table is kept in the same way: the demodulator bank at the band's
# west end would otherwise fill it and send its nets up the gap.
foreach table [list $table_0 $table_2] {
    set box [$table getBBox]
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {$table eq $table_0} { set y_max [expr {$y_max - $open_depth}] } else { set y_min [expr {$y_min + $open_depth}] }
    set blockage [odb::dbBlockage_create $block [units $core_llx] $y_min [expr {[$box xMin] - [units $macro_halo]}] $y_max]
    $blockage setSoft
}
# The gap between the capture buffers carries their control and clock nets.
set blockage [odb::dbBlockage_create $block [expr {[[$capture_1 getBBox] xMin] - [units $macro_halo]}] \
    [[$capture_1 getBBox] yMax] [units $core_urx] [[$capture_0 getBBox] yMin]]
$blockage setSoft
# The placer spreads cells evenly over all free area, so the band's logic would spill into
# the pocket, the corridor and the edge gaps, and its nets would crowd the neck and the
# gaps. Partial blockages hold the pocket to the host logic, keep the neck for wires, leave
# the corridor's south end to the capture buffer's port registers and the edge gaps to the
# tables' far-side registers.
foreach {name x_min y_min x_max y_max density} [list \
        pocket $corridor_west $pocket_bottom $core_urx $core_ury $pocket_max_density \
        neck $corridor_west $band_top $corridor_east $pocket_bottom $neck_max_density \
        corridor_south $corridor_west $core_lly $corridor_east $band_bottom $corridor_south_max_density \
        north_gap $core_llx [microns [[$table_0 getBBox] yMax]] $corridor_west $core_ury $edge_gap_max_density \
        south_gap $core_llx $core_lly $corridor_west [microns [[$table_2 getBBox] yMin]] $edge_gap_max_density] {
    set blockage [odb::dbBlockage_create $block [units $x_min] [units $y_min] [units $x_max] [units $y_max]]
    $blockage setMaxDensity $density
    puts [format "%s: at most %g%% cells over %.1f x %.1f um" $name $density [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}

foreach inst [concat $tables $captures] { $inst setPlacementStatus FIRM }
check_macros [list $table_0 R0 $table_1 R0 $table_2 MX $table_3 MX $capture_0 $capture_orient $capture_1 $capture_orient]

# pins
# The north pins sit over the pocket, the test pins over the corridor's south end, and the
# converter pins and adc_clk on the west edge within the band.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.2f-%.2f" \
    [expr {$corridor_west + $pin_edge_keepout}] [expr {$core_urx - $pin_edge_keepout}]]
set_io_pin_constraint -pin_names [port_names $south_pins] -region [format "bottom:%.2f-%.2f" \
    [expr {$corridor_west + $pin_edge_keepout}] [expr {$corridor_east - $pin_edge_keepout}]]

set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_step [expr {($band_top - $band_bottom) / 6}]
lassign [lmap group $west_pins {port_names $group}] upper middle lower
set_io_pin_constraint -pin_names $upper -region [format "left:%.2f-%.2f" [expr {$band_middle + $band_step}] [expr {$band_top - $band_step}]]
set_io_pin_constraint -pin_names $middle -region [format "left:%.2f-%.2f" [expr {$band_middle - 3}] [expr {$band_middle + 3}]]
set_io_pin_constraint -pin_names $lower -region [format "left:%.2f-%.2f" [expr {$band_bottom + $band_step}] [expr {$band_middle - $band_step}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# power grid
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# A turned capture buffer's met4 supply bars run east-west, beside the met5 straps and never across
# them, so the met5 straps are laid out to lie over them: a power strap over the power bar at one
# long edge and a ground strap over the ground bar at the other. The table grid does not mind where
# the straps lie, since the tables' bars run north-south.
proc turned_bars {inst net_pin} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    lassign [$inst getLocation] x y
    set centres {}
    foreach mpin [[$master findMTerm $net_pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            # R270 takes a master point (u, v) to (v, width - u) from the instance origin.
            if {[$inst getOrient] ne "R270"} { error "power grid: [$inst getName] is [$inst getOrient], the grid expects R270" }
            lappend centres [expr {[microns $y] + $width - ([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
        }
    }
    return [lsort -real $centres]
}
lassign $met5_strap met5_width met5_pitch
set power_bar [lindex [turned_bars $capture_1 vccd1] end]
set ground_bar [lindex [turned_bars $capture_1 vssd1] 0]
set power_offset [expr {fmod($power_bar - $core_lly, $met5_pitch)}]
set pair_offset [expr {fmod($ground_bar - $power_bar + 100 * $met5_pitch, $met5_pitch)}]
puts [format "power grid: met5 power straps at %.3f um and ground straps %.3f um above them, each %.2f um" \
    $power_offset $pair_offset $met5_pitch]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
lassign $met4_strap width pitch offset
add_pdn_stripe -grid core_grid -layer met4 -width $width -pitch $pitch -offset $offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $power_offset \
    -spacing [expr {$pair_offset - $met5_width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The met5 straps run on over every macro and join its met4 supply bars.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [list $table_master $capture_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
pdngen

# The SoC grid meets the met5 straps at their west and east ends, so the supply pins sit there.
set feed_length [units 5.0]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set feeds 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            set layer [$sbox getTechLayer]
            if {[$sbox xMin] <= [units $core_llx]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$sbox xMin] [$sbox yMin] [expr {[$sbox xMin] + $feed_length}] [$sbox yMax]
                $pin setPlacementStatus FIRM
                incr feeds
            }
            if {[$sbox xMax] >= [units $core_urx]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [expr {[$sbox xMax] - $feed_length}] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "power grid: $net_name fed at $feeds met5 strap ends"
    if {$feeds == 0} { error "power grid: no met5 strap of $net_name reaches the core edge" }
}

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# regional gates
source [file join [file dirname [info script]] trunk_plan.tcl]
source [file join [file dirname [info script]] place_gates.tcl]

# checks
check_supplies
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
check_constrained $reports/floorplan_check_setup.rpt

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_verilog $results/1_floorplan.v
