# Routing demand of a placed layout at global route: overflow, the band's density, the nets
# across the neck and the use of the edge gaps and channels, with a congestion picture. At five
# tones also the strips beside u_capture_1, the corridor and the east gap.
# Inputs come from the environment: DEMAND_LEFS, DEMAND_DEF, DEMAND_REPORT, DEMAND_PICTURE.

source [file join [file dirname [info script]] .. flow settings.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}
foreach lef [need DEMAND_LEFS] { read_lef $lef }
read_def [need DEMAND_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

set_thread_count $threads
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -verbose -allow_congestion -congestion_report_file [file rootname [need DEMAND_REPORT]].congestion.rpt

# regions from the macros
set tables {}
set captures {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [list [$inst getName] $inst] : [continue]}}]] {
    set master [[[lindex $inst 1] getMaster] getName]
    if {$master eq $table_master} { lappend tables [lindex $inst 1] }
    if {$master eq $capture_master} { lappend captures [lindex $inst 1] }
}
# The five-tone arrangement has u_table_4 in the east column and u_capture_1 at the band's west end.
if {[llength $tables] ni {4 5} || [llength $captures] != 2} {
    puts "FAIL: found [llength $tables] tables and [llength $captures] capture buffers"
    exit 1
}
set five [expr {[llength $tables] == 5}]
if {$five} {
    set tables [lsort -dictionary -index 0 [lmap inst $tables {
        list [regsub {^.*?(u_table_[0-9]+)\.} [$inst getName] {\1.}] $inst}]]
    set tables [lmap entry $tables {lindex $entry 1}]
}
lassign $tables table_0 table_1 table_2 table_3 table_4
lassign $captures capture_0 capture_1
set column [expr {$five ? $table_4 : $capture_0}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}] core_llx core_lly core_urx core_ury
set band_bottom [lindex [box_of $table_2] 3]
set band_top [lindex [box_of $table_0] 1]
set corridor_west [lindex [box_of $table_1] 2]
set corridor_east [lindex [box_of $column] 0]
set pocket_bottom [lindex [box_of $capture_0] 3]

# cell area in a box, and the free area there
proc cells_in {llx lly urx ury} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

set lines {}
lappend lines "layout [need DEMAND_DEF]"
set regions [list \
    band [list $core_llx $band_bottom $corridor_east $band_top] \
    corridor [list $corridor_west $core_lly $corridor_east $core_ury] \
    pocket [list $corridor_west $pocket_bottom $core_urx $core_ury] \
    west_gap [list $core_llx $core_lly [lindex [box_of $table_0] 0] $core_ury] \
    channel [list [lindex [box_of $table_0] 2] $core_lly [lindex [box_of $table_1] 0] $core_ury] \
    north_gap [list $core_llx [lindex [box_of $table_0] 3] $corridor_west $core_ury] \
    south_gap [list $core_llx $core_lly $corridor_west [lindex [box_of $table_2] 1]] \
]
lappend lines [format "%-10s %22s %10s %10s %8s" region "box um" "area um2" "cells um2" density]
foreach {name box} $regions {
    lassign $box llx lly urx ury
    set area [expr {($urx - $llx) * ($ury - $lly)}]
    set cells [cells_in {*}$box]
    lappend lines [format "%-10s %5.0f %5.0f %5.0f %5.0f %10.0f %10.0f %7.1f%%" $name {*}$box $area $cells \
        [expr {100.0 * $cells / $area}]]
}

# guides of the signal nets, once, as boxes in um
set guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
    }
}

# nets across the neck
# A net crosses the neck where its guides span the neck's middle line between the corridor's edges.
set neck_y [expr {($band_top + $pocket_bottom) / 2}]
set neck_nets [dict create]
foreach guide $guides {
    lassign $guide name llx lly urx ury
    if {$lly < $neck_y && $ury > $neck_y && $urx > $corridor_west && $llx < $corridor_east} {
        dict set neck_nets $name 1
    }
}
set neck_nets [dict keys $neck_nets]

# vertical tracks across the neck, less those that the met4 straps cover
set tech [[ord::get_db] getTech]
set tracks 0
set layer_tracks {}
foreach layer_name {met2 met4} {
    set layer [$tech findLayer $layer_name]
    set pitch [microns [$layer getPitchX]]
    set count [expr {int(floor(($corridor_east - $corridor_west) / $pitch))}]
    set covered 0
    if {$layer_name eq "met4"} {
        foreach net_name [list $power_net $ground_net] {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} continue
                    if {[microns [$sbox yMin]] > $neck_y || [microns [$sbox yMax]] < $neck_y} continue
                    if {[microns [$sbox xMax]] < $corridor_west || [microns [$sbox xMin]] > $corridor_east} continue
                    incr covered [expr {int(ceil(([microns [$sbox xMax]] - [microns [$sbox xMin]]) / $pitch)) + 1}]
                }
            }
        }
    }
    lappend layer_tracks $layer_name [expr {$count - $covered}]
    incr tracks [expr {$count - $covered}]
}
lappend lines ""
lappend lines [format "neck: x %.1f to %.1f um, y %.1f to %.1f um, middle line at %.1f um" \
    $corridor_west $corridor_east $band_top $pocket_bottom $neck_y]
lappend lines [format "neck: %d nets across %d vertical tracks (%s), %.0f%% of them" \
    [llength $neck_nets] $tracks $layer_tracks [expr {100.0 * [llength $neck_nets] / max(1, $tracks)}]]
set groups {}
foreach name $neck_nets {
    set group [lindex [split [string map {\\ ""} $name] .] 0]
    if {![regexp {^u_} $group]} { set group other }
    dict incr groups $group
}
lappend lines "neck nets by unit: [lsort -stride 2 -index 1 -integer -decreasing $groups]"

# edge gaps and channels: nets that pass a cut line across each, against the tracks that cross it
proc crossing_nets {axis position low high} {
    set hits [dict create]
    foreach guide $::guides {
        lassign $guide name llx lly urx ury
        if {$axis eq "x"} {
            set hit [expr {$llx < $position && $urx > $position && $ury > $low && $lly < $high}]
        } else {
            set hit [expr {$lly < $position && $ury > $position && $urx > $low && $llx < $high}]
        }
        if {$hit} { dict set hits $name 1 }
    }
    return [dict size $hits]
}
proc track_count {layers span} {
    set total 0
    foreach layer_name $layers {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        incr total [expr {int(floor($span / [microns [$layer getPitch]]))}]
    }
    return $total
}
lappend lines ""
lappend lines [format "%-34s %6s %7s %6s" "cut line" nets tracks use]
foreach table [list $table_0 $table_1 $table_2 $table_3] gap {north north south south} {
    lassign [box_of $table] llx lly urx ury
    if {$gap eq "north"} { set low $ury; set high $core_ury } else { set low $core_lly; set high $lly }
    foreach end [list west east] x [list [expr {$llx + 20}] [expr {$urx - 20}]] {
        set nets [crossing_nets x $x $low $high]
        set tracks [track_count {met1 met3} [expr {$high - $low}]]
        lappend lines [format "%-34s %6d %7d %5.0f%%" "[$table getName] $gap gap, $end end" $nets $tracks \
            [expr {100.0 * $nets / max(1, $tracks)}]]
    }
}
foreach {name llx urx} [list west_gap $core_llx [lindex [box_of $table_0] 0] \
        channel [lindex [box_of $table_0] 2] [lindex [box_of $table_1] 0]] {
    foreach row {north south} y [list [expr {$band_top + 100}] [expr {$band_bottom - 100}]] {
        set nets [crossing_nets y $y $llx $urx]
        set tracks [track_count {met2 met4} [expr {$urx - $llx}]]
        lappend lines [format "%-34s %6d %7d %5.0f%%" "$name beside the $row row" $nets $tracks \
            [expr {100.0 * $nets / max(1, $tracks)}]]
    }
}

# Five tones: the band's narrowest cross-section is the two strips beside u_capture_1, cut at
# its middle. The corridor is cut across at the band's centre line, between the row tables and
# the column, and along at its middle. The east gap beside u_table_4 is cut across at its middle.
if {$five} {
    lassign [box_of $capture_1] llx lly urx ury
    set middle [expr {($llx + $urx) / 2}]
    set north_nets [crossing_nets x $middle $ury $band_top]
    set south_nets [crossing_nets x $middle $band_bottom $lly]
    set north_tracks [track_count {met1 met3} [expr {$band_top - $ury}]]
    set south_tracks [track_count {met1 met3} [expr {$lly - $band_bottom}]]
    lappend lines [format "%-34s %6d %7d %5.0f%%" "strip above u_capture_1" $north_nets $north_tracks \
        [expr {100.0 * $north_nets / max(1, $north_tracks)}]]
    lappend lines [format "%-34s %6d %7d %5.0f%%" "strip below u_capture_1" $south_nets $south_tracks \
        [expr {100.0 * $south_nets / max(1, $south_tracks)}]]
    set both [expr {$north_nets + $south_nets}]
    set both_tracks [expr {$north_tracks + $south_tracks}]
    lappend lines [format "%-34s %6d %7d %5.0f%%" "band beside u_capture_1, both strips" $both $both_tracks \
        [expr {100.0 * $both / max(1, $both_tracks)}]]
    set band_middle [expr {($band_bottom + $band_top) / 2}]
    set corridor_middle [expr {($corridor_west + $corridor_east) / 2}]
    set across [crossing_nets y $band_middle $corridor_west $corridor_east]
    set across_tracks [track_count {met2 met4} [expr {$corridor_east - $corridor_west}]]
    lappend lines [format "%-34s %6d %7d %5.0f%%" "corridor, across at the band's centre" $across $across_tracks \
        [expr {100.0 * $across / max(1, $across_tracks)}]]
    foreach {name low high} [list "corridor, along beside u_table_4" $core_lly [lindex [box_of $table_4] 3] \
            "corridor, along beside u_capture_0" [lindex [box_of $capture_0] 1] $pocket_bottom] {
        set nets [crossing_nets x $corridor_middle $low $high]
        set tracks [track_count {met1 met3} [expr {$high - $low}]]
        lappend lines [format "%-34s %6d %7d %5.0f%%" $name $nets $tracks [expr {100.0 * $nets / max(1, $tracks)}]]
    }
    lassign [box_of $table_4] llx lly urx ury
    set nets [crossing_nets y [expr {($lly + $ury) / 2}] $urx $core_urx]
    set tracks [track_count {met2 met4} [expr {$core_urx - $urx}]]
    lappend lines [format "%-34s %6d %7d %5.0f%%" "east gap beside u_table_4" $nets $tracks \
        [expr {100.0 * $nets / max(1, $tracks)}]]
}

set report [open [need DEMAND_REPORT] w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# congestion picture
if {[info exists ::env(DEMAND_PICTURE)] && $::env(DEMAND_PICTURE) ne ""} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1200 $::env(DEMAND_PICTURE)
}
