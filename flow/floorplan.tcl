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

# macro rows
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
set north_row [list [lindex $tables 0] [lindex $tables 1] [lindex $captures 0]]
set south_row [list [lindex $tables 2] [lindex $tables 3] [lindex $captures 1]]

set row_width [expr {2 * $macro_channel}]
foreach inst $north_row { set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}] }

# Outline for a core size and its share of taps, with the macros placed and the rows cut.
proc build_outline {free_area} {
    global core_margin aspect_ratio row_height site_width site macro_area row_width macro_end_gap
    global macro_edge_gap macro_channel macro_top_grid macro_top_offset macro_halo north_row south_row
    global tap_master tap_distance block

    # The die is exactly 3:2, so the core area is h * (aspect * h + 2 * margin * (aspect - 1)) for a core h tall.
    set area [expr {$free_area + $macro_area}]
    set extra [expr {2 * $core_margin * ($aspect_ratio - 1)}]
    set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect_ratio * $area)) / (2 * $aspect_ratio)}]

    # The core is never narrower than the macro row with its end gaps. A design too small for that
    # gets the narrowest core that holds the row and misses the utilization, which the floorplan check reports.
    set least_width [expr {$row_width + 2 * $macro_end_gap}]
    set least_height [expr {($least_width + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin}]
    if {$height < $least_height} {
        puts [format "WARNING: %.0f um2 of free core gives a core %.1f um tall, below the %.1f um that the macro rows need" \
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
    set core [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    set core_width [expr {[lindex $core 2] - [lindex $core 0]}]

    # Tracks as the kit draws them
    make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
    make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
    make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
    make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
    make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
    make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

    # The row is centred, so both end gaps are equal and at least the planned width.
    set end_gap [expr {floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
    if {$end_gap < $macro_end_gap} {
        error [format "macro row of %.1f um leaves end gaps of %.1f um in a core %.1f um wide" $row_width $end_gap $core_width]
    }
    set top [expr {[lindex $core 3] - $macro_edge_gap}]
    set top [expr {floor(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set bottom [expr {[lindex $core 1] + $macro_edge_gap}]
    set bottom [expr {ceil(($bottom - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]

    # North row upright, south row mirrored, so that both port-0 data edges face the band.
    set x [expr {[lindex $core 0] + $end_gap}]
    foreach north $north_row south $south_row {
        set north_height [microns [[$north getMaster] getHeight]]
        $north setPlacementStatus PLACED
        $south setPlacementStatus PLACED
        $north setOrient R0
        $north setLocation [units $x] [units [expr {$top - $north_height}]]
        $north setPlacementStatus FIRM
        $south setOrient MX
        $south setLocation [units $x] [units $bottom]
        $south setPlacementStatus FIRM
        set x [expr {$x + [microns [[$north getMaster] getWidth]] + $macro_channel}]
    }

    tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
    return $core
}

# Taps take a share of the rows, found by a first outline and taken into the second.
set free_area [expr {($cell_area + $scan_growth) / $target_utilization}]
build_outline $free_area
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        odb::dbInst_destroy $inst
    }
}
set tap_share [expr {$tap_area / $free_area}]
set free_area [expr {($cell_area + $scan_growth) / ($target_utilization - $tap_share)}]
set core [build_outline $free_area]
lassign $core core_llx core_lly core_urx core_ury

set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {($cell_area + $scan_growth + $tap_area) / ($core_area - $macro_area)}]
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.4f with scan flops and %.0f um2 of taps" \
    [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]] \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $utilization $tap_area]

# macro keep-outs
# A hard halo round each macro keeps its pins reachable; the channels get soft blockages
# that leave the rows at both ends for the port registers.
foreach inst [concat $north_row $south_row] {
    set box [$inst getBBox]
    set halo [units $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set open_depth [units [expr {$channel_register_rows * $row_height}]]
foreach row [list $north_row $south_row] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set y_min [expr {max([$west_box yMin], [$east_box yMin]) + $open_depth}]
        set y_max [expr {min([$west_box yMax], [$east_box yMax]) - $open_depth}]
        set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + [units $macro_halo]}] $y_min \
            [expr {[$east_box xMin] - [units $macro_halo]}] $y_max]
        $blockage setSoft
    }
}
foreach inst [concat $north_row $south_row] { $inst setPlacementStatus FIRM }
check_macros $north_row $south_row

# pins
# North and south pins go over the end gaps and channels of their macro row, in the order of the list,
# shared out by the width of each stretch; west pins stay within the band.
proc open_stretches {row core_llx core_urx} {
    set stretches {}
    set x $core_llx
    foreach inst $row {
        set box [$inst getBBox]
        lappend stretches [list [expr {$x + $::pin_edge_keepout}] [expr {[microns [$box xMin]] - $::pin_edge_keepout}]]
        set x [microns [$box xMax]]
    }
    lappend stretches [list [expr {$x + $::pin_edge_keepout}] [expr {$core_urx - $::pin_edge_keepout}]]
    return $stretches
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

proc constrain_edge {edge stretches names} {
    set total 0.0
    foreach stretch $stretches { set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}] }
    set first 0
    set covered 0.0
    foreach stretch $stretches {
        lassign $stretch begin end
        set covered [expr {$covered + $end - $begin}]
        set last [expr {round([llength $names] * $covered / $total)}]
        set group [lrange $names $first [expr {$last - 1}]]
        if {[llength $group]} {
            set_io_pin_constraint -pin_names $group -region [format "%s:%.2f-%.2f" $edge $begin $end]
        }
        set first $last
    }
}

constrain_edge top [open_stretches $north_row $core_llx $core_urx] [port_names $north_pins]
constrain_edge bottom [open_stretches $south_row $core_llx $core_urx] [port_names $south_pins]

set band_bottom [microns [[[lindex $south_row 0] getBBox] yMax]]
set band_top [microns [[[lindex $north_row 0] getBBox] yMin]]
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

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
lassign $met4_strap width pitch offset
add_pdn_stripe -grid core_grid -layer met4 -width $width -pitch $pitch -offset $offset
lassign $met5_strap width pitch offset
add_pdn_stripe -grid core_grid -layer met5 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The met5 straps run on over every macro and join its met4 supply bars there.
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
