# Macro rows of borax_adm: four tables in two rows, the capture buffers in a column at the east edge

source [file join [file dirname [info script]] macro_procs.tcl]

# macros
lassign [sort_macros $macros 4 2] tables captures
lassign $tables table_0 table_1 table_2 table_3
lassign $captures capture_0 capture_1
set table_width [microns [[$table_0 getMaster] getWidth]]
set table_height [microns [[$table_0 getMaster] getHeight]]
# turned a quarter turn, so the capture buffer's height is its master's width
set capture_width [microns [[$capture_0 getMaster] getHeight]]
set capture_height [microns [[$capture_0 getMaster] getWidth]]

# The core must hold two tables, the channel, the corridor and the capture column side by side.
set least_width [expr {$table_west_gap + 2 * $table_width + $table_channel + $corridor_width + $capture_width + $capture_east_strip}]

# Macros in a core from (llx, lly) to (urx, ury)
proc place_macros {llx lly urx ury} {
    global row_height site_width capture_width capture_height capture_east_strip capture_gap capture_orient
    global macro_south_gap capture_0 capture_1

    place_table_rows $llx $lly $urx $ury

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
