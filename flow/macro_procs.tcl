# Macro placement, keep-outs and pins common to the four- and five-tone layouts

# tables and capture buffers
# Each kind is ordered by the macro's own instance name, so that a table in a generate block
# (g_tone_4.u_table_4) sorts after u_table_3.
proc sort_macros {macros table_count capture_count} {
    global table_master capture_master
    set tables {}
    set captures {}
    foreach entry [lsort -dictionary -index 0 [lmap inst $macros {
            list [regsub {^.*?(u_(table|capture)_[0-9]+)\.} [$inst getName] {\1.}] $inst}]] {
        lassign $entry name inst
        set master_name [[$inst getMaster] getName]
        switch -- $master_name \
            $table_master { lappend tables $inst } \
            $capture_master { lappend captures $inst } \
            default { error "unexpected macro $name of $master_name" }
    }
    if {[llength $tables] != $table_count || [llength $captures] != $capture_count} {
        error "expected $table_count tables and $capture_count capture buffers, found [llength $tables] and [llength $captures]"
    }
    return [list $tables $captures]
}

# Table rows in a core from (llx, lly) to (urx, ury)
proc place_table_rows {llx lly urx ury} {
    global least_width table_west_gap table_channel table_width table_height
    global macro_edge_gap macro_south_gap macro_top_grid macro_top_offset
    global table_0 table_1 table_2 table_3

    # The width left over widens the corridor.
    if {$urx - $llx < $least_width - 1e-6} {
        error [format "core of %.1f um is narrower than the %.1f um that the macros need" [expr {$urx - $llx}] $least_width]
    }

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
}

# Halos round the macros, soft blockages in the table channels and west gaps
# A hard halo round each macro keeps its pins reachable. The table channels get soft blockages
# that leave their ends at the die edges open for the registers at the far-side port-1 pins. The
# west gap beside each table is kept in the same way: the demodulator bank at the band's west end
# would otherwise fill it and send its nets up the gap.
proc table_keepouts {insts} {
    global block macro_halo channel_register_rows row_height core_llx
    global table_0 table_1 table_2 table_3

    foreach inst $insts {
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

    foreach table [list $table_0 $table_2] {
        set box [$table getBBox]
        set y_min [$box yMin]
        set y_max [$box yMax]
        if {$table eq $table_0} { set y_max [expr {$y_max - $open_depth}] } else { set y_min [expr {$y_min + $open_depth}] }
        set blockage [odb::dbBlockage_create $block [units $core_llx] $y_min [expr {[$box xMin] - [units $macro_halo]}] $y_max]
        $blockage setSoft
    }
}

# Soft blockage between two macros of the east column, from the corridor to the core edge
proc column_gap_blockage {lower upper} {
    global block macro_halo core_urx
    set blockage [odb::dbBlockage_create $block [expr {[[$lower getBBox] xMin] - [units $macro_halo]}] \
        [[$lower getBBox] yMax] [units $core_urx] [[$upper getBBox] yMin]]
    $blockage setSoft
}

# Partial blockages, each a name, a box in um and the most cell density in percent
proc density_blockages {areas} {
    global block
    foreach {name x_min y_min x_max y_max density} $areas {
        set blockage [odb::dbBlockage_create $block [units $x_min] [units $y_min] [units $x_max] [units $y_max]]
        $blockage setMaxDensity $density
        puts [format "%s: at most %g%% cells over %.1f x %.1f um" $name $density [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    }
}

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

# supply bars
# Centres in um of a turned macro's met4 bars of one supply pin, lowest first. Turned, the bars
# run east-west, so the met5 straps can lie over them.
proc supply_bars {inst net_pin} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set y [microns [lindex [$inst getLocation] 1]]
    set centres {}
    foreach mpin [[$master findMTerm $net_pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            set u [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
            # R270 takes a master point (u, v) to (v, width - u) from the instance origin, MXR90 to (v, u).
            switch -- [$inst getOrient] {
                R270 { lappend centres [expr {$y + $width - $u}] }
                MXR90 { lappend centres [expr {$y + $u}] }
                default { error "power grid: [$inst getName] is [$inst getOrient], the grid expects a quarter turn" }
            }
        }
    }
    return [lsort -real $centres]
}
