# Macro rows of borax_adm: four tables in two rows, the capture buffers in a column at the east edge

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

# Macros in a core from (llx, lly) to (urx, ury)
proc place_macros {llx lly urx ury} {
    global row_height site_width least_width
    global table_west_gap table_channel capture_width capture_height capture_east_strip capture_gap capture_orient
    global table_width table_height macro_edge_gap macro_south_gap macro_top_grid macro_top_offset
    global table_0 table_1 table_2 table_3 capture_0 capture_1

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
}
