# Macro arrangement of borax_adm5: four tables in two rows, a column at the east edge with the
# fifth table and u_capture_0, and u_capture_1 upright at the band's west end

source [file join [file dirname [info script]] .. macro_procs.tcl]

# macros
lassign [sort_macros $macros 5 2] tables captures
lassign $tables table_0 table_1 table_2 table_3 table_4
lassign $captures capture_0 capture_1
puts "tables: [lmap inst $tables {$inst getName}], capture buffers: [lmap inst $captures {$inst getName}]"
set table_width [microns [[$table_0 getMaster] getWidth]]
set table_height [microns [[$table_0 getMaster] getHeight]]
set capture_width [microns [[$capture_0 getMaster] getWidth]]
set capture_height [microns [[$capture_0 getMaster] getHeight]]

# The core must hold two tables, the channel, the corridor, the column and its east gap side by side.
set least_width [expr {$table_west_gap + 2 * $table_width + $table_channel + $corridor_width + $table_height + $column_east_gap}]

# A quarter turn that faces port 0 west and puts the clk1 pin highest, nearest the trunk
proc column_orient {inst} {
    set best ""
    $inst setPlacementStatus PLACED
    foreach orient {R270 MXR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        set y [[$inst findITerm clk1] getBBox]
        set y [expr {([$y yMin] + [$y yMax]) / 2}]
        set port0 [[$inst findITerm clk0] getBBox]
        set west [expr {[$port0 xMin] - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - [$port0 xMax]}]
        if {$west && ($best eq "" || $y > $best_y)} {
            set best $orient
            set best_y $y
        }
    }
    if {$best eq ""} { error "no quarter turn of [$inst getName] faces port 0 west" }
    return $best
}

# Macros in a core from (llx, lly) to (urx, ury)
proc place_macros {llx lly urx ury} {
    global row_height site_width table_height capture_height capture_gap column_east_gap capture_west_gap
    global macro_south_gap met5_strap column_supply_offset
    global table_0 table_2 table_4 capture_0 capture_1 capture_1_orient capture_1_rise

    place_table_rows $llx $lly $urx $ury

    # east column, u_table_4 on the south edge gap and u_capture_0 above it
    # Turned, both have their supply bars east-west at the top edge, the ground bar 3.4 um above
    # the power bar. The met5 straps are laid over the bars of u_table_4, and u_capture_0 stands
    # a whole number of strap pitches higher, so that the straps lie over its bars too.
    set strap_pitch [lindex $met5_strap 1]
    set x [expr {floor(($urx - $column_east_gap - $table_height - $llx) / $site_width) * $site_width + $llx}]
    set y [expr {ceil(($lly + $macro_south_gap - $lly) / $row_height) * $row_height + $lly}]
    foreach inst [list $table_4 $capture_0] {
        set orient [column_orient $inst]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [units $x] [units $y]
        $inst setPlacementStatus FIRM
        set bar [expr {$y + [microns [[$inst getMaster] getWidth]] - $column_supply_offset}]
        if {$inst eq $table_4} {
            set first_bar $bar
            set height [microns [[$inst getMaster] getWidth]]
            set next [expr {$y + $height + $capture_gap}]
            # the capture buffer's power bar lands a whole number of pitches above the table's
            set next_bar [expr {$next + [microns [[$capture_0 getMaster] getWidth]] - $column_supply_offset}]
            set steps [expr {ceil(($next_bar - $first_bar) / $strap_pitch - 1e-9)}]
            set y [expr {$first_bar + $steps * $strap_pitch - [microns [[$capture_0 getMaster] getWidth]] + $column_supply_offset}]
        }
    }

    # u_capture_1 upright at the band's west end, port 0 facing east and south
    set band_bottom [microns [[$table_2 getBBox] yMax]]
    set band_top [microns [[$table_0 getBBox] yMin]]
    set y [expr {($band_bottom + $band_top - $capture_height) / 2 + $capture_1_rise}]
    set y [expr {$lly + round(($y - $lly) / $row_height) * $row_height}]
    $capture_1 setPlacementStatus PLACED
    $capture_1 setOrient $capture_1_orient
    $capture_1 setLocation [units [snap_site [expr {$llx + $capture_west_gap}]]] [units $y]
    $capture_1 setPlacementStatus FIRM
}
