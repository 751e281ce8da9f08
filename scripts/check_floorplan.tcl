# Floorplan and scan targets at four or five tones, held on a placed DEF and on the flow's settings
# Inputs come from the environment: CHECK_LEFS, CHECK_DEF, CHECK_SETTINGS, CHECK_REPORT,
# CHECK_OVERRIDE (Tcl run after the settings) and CHECK_EDIT (Tcl run on the layout once it is
# read), the last two to see the check fail on a wrong setting or a bad layout.

# targets of the specification
set target_utilization 0.48
set target_aspect 1.5
set aspect_tolerance 0.005
set die_area_limit 2520000.0
set target_chains 8
set target_routing_layers met1-met4
set scan_enable_fanout 64
set capture_gap_target 20.0
# The pocket above the east column holds the host logic under the north pins. It is planned
# about 270 um tall at four tones and about 160 um at five, where u_table_4 stands in the column.
set pocket_range {4 {250.0 290.0} 5 {140.0 180.0}}
set edge_of {
    adc_* left
    s_axi_* top cfg_* top res_* top ts_* top irq top
    scan_* bottom test_mode bottom
}

set failures {}
set lines {}
proc fail {text} { lappend ::failures $text; lappend ::lines "FAIL: $text" }
proc pass {text} { lappend ::lines "pass: $text" }
proc finish {} {
    lappend ::lines [expr {[llength $::failures] ? "FAIL: [llength $::failures] floorplan checks failed" : "PASS: floorplan and scan targets"}]
    set report [join $::lines "\n"]
    puts $report
    if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
        file mkdir [file dirname $::env(CHECK_REPORT)]
        set out [open $::env(CHECK_REPORT) w]
        puts $out $report
        close $out
    }
    exit [expr {[llength $::failures] > 0}]
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

# settings of the flow
interp create settings
settings eval [list source [need CHECK_SETTINGS]]
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
    settings eval $::env(CHECK_OVERRIDE)
}
foreach {name target} [list target_utilization $target_utilization aspect_ratio $target_aspect \
        scan_chains $target_chains routing_layers $target_routing_layers] {
    set value [settings eval [list set $name]]
    if {$value ne $target && !([string is double $value] && [string is double $target] && $value == $target)} {
        fail "setting $name is $value, the target is $target"
    } else {
        pass "setting $name $value"
    }
}
set clock_layers [settings eval {set clock_routing_layers}]
if {![regexp {^met[1-4]-met[1-4]$} $clock_layers]} {
    fail "clock routing layers $clock_layers reach above met4"
}

# layout
foreach lef [need CHECK_LEFS] { read_lef $lef }
read_def [need CHECK_DEF]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "layout changed by $::env(CHECK_EDIT) before the checks"
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc width {box} { expr {[$box xMax] - [$box xMin]} }
proc height {box} { expr {[$box yMax] - [$box yMin]} }
proc area {box} { expr {[microns [width $box]] * [microns [height $box]]} }

set die [$block getDieArea]
set core [$block getCoreArea]

# The five-tone arrangement applies when the layout holds five tables or the settings place five.
set table_master [settings eval {set table_master}]
set layout_tables 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $table_master} { incr layout_tables } }
set five_tone_settings [settings eval {info exists column_east_gap}]
set tones [expr {$layout_tables == 5 || $five_tone_settings ? 5 : 4}]
if {$tones == 5 && !$five_tone_settings} {
    fail "the layout holds five tables, but the settings place four (no five-tone settings were read)"
    finish
}
lassign [dict get $pocket_range $tones] pocket_low pocket_high

# outline
set die_area [area $die]
set aspect [expr {double([width $die]) / [height $die]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "die %.2f x %.2f um has an aspect of %.4f, not %.1f" [microns [width $die]] [microns [height $die]] $aspect $target_aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.4f" [microns [width $die]] [microns [height $die]] $aspect]
}
# The area goal is the four-tone block's. The five-tone block has none yet, and a level that
# sets CHECK_DIE_AREA_GOAL empty has none either, so their area is reported.
if {[info exists ::env(CHECK_DIE_AREA_GOAL)]} {
    set die_area_limit $::env(CHECK_DIE_AREA_GOAL)
}
if {$tones == 5} {
    lappend lines [format "note: die area %.0f um2, no goal set at five tones" $die_area]
} elseif {$die_area_limit eq ""} {
    lappend lines [format "note: die area %.0f um2, no goal set for this level" $die_area]
} elseif {$die_area > $die_area_limit} {
    fail [format "die area %.0f um2 exceeds the goal of %.0f um2" $die_area $die_area_limit]
} else {
    pass [format "die area %.0f um2, goal at most %.0f um2" $die_area $die_area_limit]
}

# standard cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        lappend macros $inst
    } elseif {![regexp {__(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
        lappend cells $inst
    }
}

# The placed figure is reported but not held. The clock tree, port buffers and repair still
# have to come in, and the outline is sized for an estimate of their share, so a window here
# would only repeat that estimate. scripts/utilization.tcl holds 48% on the routed database.
lappend lines [format "note: utilization %.4f at placement, held after routing" \
    [expr {$cell_area / ([area $core] - $macro_area)}]]

# plan of the floorplan, from the flow's settings
foreach name {capture_master table_west_gap table_channel corridor_width capture_east_strip
        capture_gap capture_orient macro_edge_gap macro_south_gap macro_top_grid macro_halo channel_register_rows met5_strap} {
    set $name [settings eval [list set $name]]
}
if {$tones == 5} {
    foreach name {column_east_gap capture_west_gap capture_1_orient capture_1_rise power_net ground_net} {
        set $name [settings eval [list set $name]]
    }
}
set strap_pitch [lindex $met5_strap 1]
set first_row [lindex [$block getRows] 0]
set site_width [microns [[$first_row getSite] getWidth]]
set row_height [microns [[$first_row getSite] getHeight]]
proc near {value target step} { expr {$value >= $target - 1e-3 && $value < $target + $step - 1e-3} }
if {$capture_gap != $capture_gap_target} { fail "setting capture_gap is $capture_gap um, the target is $capture_gap_target um" }

# macros by master and instance name
# The fifth table stands in a generate block of the RTL.
set table_pattern [expr {$tones == 5 ? {^(?:g_tone_4\.)?u_table_([0-4])\.} : {^u_table_([0-3])\.}}]
set table {}
set capture {}
set stray 0
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $table_master && [regexp $table_pattern $name -> index] && ![dict exists $table $index]} {
        dict set table $index $inst
    } elseif {$master eq $capture_master && [regexp {^u_capture_([01])\.} $name -> index] && ![dict exists $capture $index]} {
        dict set capture $index $inst
    } else {
        fail "macro $name of $master is not in the plan"
        incr stray
    }
}
if {[dict size $table] != $tones || [dict size $capture] != 2} {
    fail "found [dict size $table] tables and [dict size $capture] capture buffers, planned $tones and 2"
    finish
}
proc box_of {inst} {
    set box [expr {[string match *Rect* $inst] ? $inst : [$inst getBBox]}]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}
foreach index [dict keys $table] { set table_box($index) [box_of [dict get $table $index]] }
foreach index {0 1} { set capture_box($index) [box_of [dict get $capture $index]] }
lassign [box_of $core] core_llx core_lly core_urx core_ury
set macro_faults $stray

# table rows: u_table_0 and u_table_1 north, u_table_2 and u_table_3 south beneath them
foreach index {0 1 2 3} {
    set inst [dict get $table $index]
    set planned [expr {$index < 2 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $planned} {
        fail "[$inst getName] is [$inst getOrient], planned $planned"
        incr macro_faults
    }
    lassign $table_box($index) llx lly urx ury
    if {$index < 2} {
        set edge_gap [expr {$core_ury - $ury}]
        set side north
    } else {
        set edge_gap [expr {$lly - $core_lly}]
        set side south
    }
    set planned_gap [expr {$index < 2 ? $macro_edge_gap : $macro_south_gap}]
    if {![near $edge_gap $planned_gap $macro_top_grid]} {
        fail [format "[$inst getName] stands %.2f um from the $side core edge, planned %.1f um to the next %.1f um step" \
            $edge_gap $planned_gap $macro_top_grid]
        incr macro_faults
    }
}
foreach {north south} {0 2 1 3} {
    if {abs([lindex $table_box($north) 0] - [lindex $table_box($south) 0]) > 1e-3} {
        fail "u_table_$north and u_table_$south do not stand one above the other"
        incr macro_faults
    }
}
foreach {west east} {0 1 2 3} {
    set west_gap [expr {[lindex $table_box($west) 0] - $core_llx}]
    set channel [expr {[lindex $table_box($east) 0] - [lindex $table_box($west) 2]}]
    if {abs($west_gap - $table_west_gap) > $site_width} {
        fail [format "u_table_$west leaves a west gap of %.2f um, planned %.1f um" $west_gap $table_west_gap]
        incr macro_faults
    }
    if {abs($channel - $table_channel) > $site_width} {
        fail [format "the channel between u_table_$west and u_table_$east is %.2f um, planned %.1f um" $channel $table_channel]
        incr macro_faults
    }
}
set band_bottom [lindex $table_box(2) 3]
set band_top [lindex $table_box(0) 1]
set corridor_west [expr {max([lindex $table_box(1) 2], [lindex $table_box(3) 2])}]

if {$tones == 4} {
    # capture column: turned, u_capture_1 on the south edge gap and u_capture_0 above it
    foreach index {0 1} {
        set inst [dict get $capture $index]
        if {[$inst getOrient] ne $capture_orient} {
            fail "[$inst getName] is [$inst getOrient], planned $capture_orient"
            incr macro_faults
        }
        set strip [expr {$core_urx - [lindex $capture_box($index) 2]}]
        if {![near $strip $capture_east_strip $site_width]} {
            fail [format "[$inst getName] leaves an east strip of %.2f um, planned %.1f um" $strip $capture_east_strip]
            incr macro_faults
        }
    }
    if {abs([lindex $capture_box(0) 0] - [lindex $capture_box(1) 0]) > 1e-3} {
        fail "the capture buffers do not stand in one column"
        incr macro_faults
    }
    set south_gap [expr {[lindex $capture_box(1) 1] - $core_lly}]
    if {![near $south_gap $macro_south_gap $row_height]} {
        fail [format "u_capture_1 stands %.2f um from the south core edge, planned %.1f um to the next row" $south_gap $macro_south_gap]
        incr macro_faults
    }
    # The gap is rounded up so that the two buffers stand a whole number of met5 strap pitches apart.
    set capture_spacing [expr {[lindex $capture_box(0) 1] - [lindex $capture_box(1) 3]}]
    if {![near $capture_spacing $capture_gap $strap_pitch]} {
        fail [format "the capture buffers are %.2f um apart, planned %.1f um up to the next %.1f um strap pitch" \
            $capture_spacing $capture_gap $strap_pitch]
        incr macro_faults
    }
    set corridor_east [lindex $capture_box(0) 0]
    set pocket_bottom [lindex $capture_box(0) 3]
} else {
    # east column: u_table_4 on the south edge gap and u_capture_0 above it
    set column [list [dict get $table 4] [dict get $capture 0]]
    lassign $table_box(4) column_llx column_lly column_urx column_ury

    # Each is turned a quarter turn that faces port 0 west and puts clk1 at the top.
    foreach inst $column {
        set name [$inst getName]
        lassign [box_of $inst] llx lly urx ury
        lassign [box_of [[$inst findITerm clk0] getBBox]] port_llx port_lly port_urx port_ury
        lassign [box_of [[$inst findITerm clk1] getBBox]] clock_llx clock_lly clock_urx clock_ury
        if {[$inst getOrient] ni {R270 MXR90}} {
            fail "$name is [$inst getOrient], planned R270 or MXR90"
            incr macro_faults
        }
        if {$port_llx - $llx > $urx - $port_urx} {
            fail "$name has port 0 facing east, planned west"
            incr macro_faults
        }
        if {$clock_lly + $clock_ury < $lly + $ury} {
            fail "$name has clk1 in its lower half, planned at the top"
            incr macro_faults
        }
    }
    set east_gap [expr {$core_urx - $column_urx}]
    if {![near $east_gap $column_east_gap $site_width]} {
        fail [format "[[dict get $table 4] getName] leaves an east gap of %.2f um, planned %.1f um" $east_gap $column_east_gap]
        incr macro_faults
    }
    if {abs([lindex $capture_box(0) 0] - $column_llx) > 1e-3} {
        fail "u_capture_0 and u_table_4 do not stand in one column"
        incr macro_faults
    }
    set south_gap [expr {$column_lly - $core_lly}]
    if {![near $south_gap $macro_south_gap $row_height]} {
        fail [format "u_table_4 stands %.2f um from the south core edge, planned %.1f um to the next row" $south_gap $macro_south_gap]
        incr macro_faults
    }
    set capture_spacing [expr {[lindex $capture_box(0) 1] - $column_ury}]
    if {![near $capture_spacing $capture_gap $strap_pitch]} {
        fail [format "u_capture_0 stands %.2f um above u_table_4, planned %.1f um up to the next %.1f um strap pitch" \
            $capture_spacing $capture_gap $strap_pitch]
        incr macro_faults
    }

    # The met5 straps lie over the top-edge supply bars of both column macros. Turned, a master
    # point (u, v) goes to (v, width - u) from the instance's origin in R270 and to (v, u) in MXR90.
    proc top_bar {inst pin} {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set y [microns [lindex [$inst getLocation] 1]]
        set centres {}
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set u [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
                lappend centres [expr {[$inst getOrient] eq "R270" ? $y + $width - $u : $y + $u}]
            }
        }
        return [lindex [lsort -real $centres] end]
    }
    foreach inst $column {
        if {[$inst getOrient] ni {R270 MXR90}} continue
        lassign [box_of $inst] llx lly urx ury
        foreach net_name [list $power_net $ground_net] pin {vccd1 vssd1} {
            set bar [top_bar $inst $pin]
            set covered 0
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
                    if {[microns [$wire yMin]] <= $bar && [microns [$wire yMax]] >= $bar &&
                        [microns [$wire xMin]] < $urx && [microns [$wire xMax]] > $llx} { set covered 1 }
                }
            }
            if {!$covered} {
                fail [format "the $pin bar of [$inst getName] at %.2f um has no met5 $net_name strap over it" $bar]
                incr macro_faults
            }
        }
    }

    # u_capture_1 upright at the band's west end, capture_1_rise above the band's middle, to a row
    set inst [dict get $capture 1]
    lassign $capture_box(1) llx lly urx ury
    if {[$inst getOrient] ne $capture_1_orient} {
        fail "[$inst getName] is [$inst getOrient], planned $capture_1_orient"
        incr macro_faults
    }
    set west_gap [expr {$llx - $core_llx}]
    if {abs($west_gap - $capture_west_gap) > $site_width} {
        fail [format "u_capture_1 leaves a west gap of %.2f um, planned %.1f um" $west_gap $capture_west_gap]
        incr macro_faults
    }
    set planned [expr {($band_bottom + $band_top - ($ury - $lly)) / 2 + $capture_1_rise}]
    if {abs($lly - $planned) > $row_height / 2 + 1e-3} {
        fail [format "u_capture_1 stands at %.2f um, planned %.2f um (%.1f um above the band's middle) to the nearest row" \
            $lly $planned $capture_1_rise]
        incr macro_faults
    }

    # Rows must remain above and below it, for its registers and the converter nets.
    set above [expr {$band_top - $ury}]
    set below [expr {$lly - $band_bottom}]
    foreach side {above below} low [list $ury $band_bottom] high [list $band_top $lly] {
        set rows_$side 0
        foreach placement_row [$block getRows] {
            lassign [box_of [$placement_row getBBox]] row_llx row_lly row_urx row_ury
            if {$row_lly >= $low - 1e-3 && $row_ury <= $high + 1e-3 && $row_llx < $urx && $row_urx > $llx} { incr rows_$side }
        }
        if {![set rows_$side]} {
            fail [format "u_capture_1 leaves no placement row $side it (%.2f um to the table row)" [set $side]]
            incr macro_faults
        }
    }
    set corridor_east $column_llx
    set pocket_bottom [lindex $capture_box(0) 3]
}

foreach inst [concat [dict values $table] [dict values $capture]] {
    lassign [box_of $inst] llx lly urx ury
    if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
        fail "[$inst getName] lies outside the core"
        incr macro_faults
    }
}
if {!$macro_faults} {
    set rows_text [format "tables north R0 and south MX, west gap %.2f um, channel %.2f um" \
        [expr {[lindex $table_box(0) 0] - $core_llx}] [expr {[lindex $table_box(1) 0] - [lindex $table_box(0) 2]}]]
    if {$tones == 4} {
        pass "$rows_text; [format "capture buffers %s in the east column, %.2f um apart" $capture_orient $capture_spacing]"
    } else {
        pass "$rows_text; [format "u_table_4 %s and u_capture_0 %s in the east column, %.2f um apart, east gap %.2f um,\
            met5 straps over their top-edge supply bars; u_capture_1 %s at the band's west end with %.2f um (%d rows)\
            above it and %.2f um (%d rows) below" [[dict get $table 4] getOrient] [[dict get $capture 0] getOrient] \
            $capture_spacing $east_gap $capture_1_orient $above $rows_above $below $rows_below]"
    }
}

# corridor and pocket
set corridor [expr {$corridor_east - $corridor_west}]
if {$corridor < $corridor_width - 1e-3} {
    fail [format "the corridor is %.2f um wide, planned at least %.1f um" $corridor $corridor_width]
} else {
    pass [format "corridor %.2f um wide" $corridor]
}
set pocket [expr {$core_ury - $pocket_bottom}]
if {$pocket < $pocket_low || $pocket > $pocket_high} {
    fail [format "the pocket is %.1f um tall, planned %.0f to %.0f um" $pocket $pocket_low $pocket_high]
} else {
    pass [format "pocket %.1f x %.1f um" [expr {$core_urx - $corridor_west}] $pocket]
}

# keep-outs: a hard blockage over each macro and its halo, no cell within a halo, no row under a macro
set hard {}
set soft {}
set partial {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    } elseif {$density > 0 && $density < 100} {
        lappend partial [$blockage getBBox]
    } else {
        lappend hard [$blockage getBBox]
    }
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc units {value} { expr {round($value * $::dbu)} }
set keepout_faults 0
set halo [units $macro_halo]
foreach inst [concat [dict values $table] [dict values $capture]] {
    set box [$inst getBBox]
    set guarded ""
    foreach blockage $hard {
        if {[$blockage xMin] <= [$box xMin] - $halo && [$blockage yMin] <= [$box yMin] - $halo &&
            [$blockage xMax] >= [$box xMax] + $halo && [$blockage yMax] >= [$box yMax] + $halo} { set guarded $blockage }
    }
    if {$guarded eq ""} {
        fail "[$inst getName] has no hard keep-out reaching $macro_halo um round it"
        incr keepout_faults
        continue
    }
    foreach cell $cells {
        if {[overlaps [$cell getBBox] $guarded]} {
            fail "[$cell getName] lies in the keep-out of [$inst getName]"
            incr keepout_faults
            break
        }
    }
    foreach placement_row [$block getRows] {
        if {[overlaps [$placement_row getBBox] $box]} {
            fail "a placement row runs under [$inst getName]"
            incr keepout_faults
            break
        }
    }
}

# Soft blockages fill the west gap and the channel beside each table, less the register rows
# at the die-edge end, and the gap between the column's macros. At five tones the strip west
# of u_capture_1 has one too.
proc soft_found {x_min y_min x_max y_max} {
    set x_min [units $x_min]
    set y_min [units $y_min]
    set x_max [units $x_max]
    set y_max [units $y_max]
    foreach blockage $::soft {
        if {abs([$blockage xMin] - $x_min) <= 1 && abs([$blockage yMin] - $y_min) <= 1 &&
            abs([$blockage xMax] - $x_max) <= 1 && abs([$blockage yMax] - $y_max) <= 1} { return 1 }
    }
    return 0
}
set open_depth [expr {$channel_register_rows * $row_height}]
foreach {west east} {0 1 2 3} {
    lassign $table_box($west) west_llx west_lly west_urx west_ury
    lassign $table_box($east) east_llx
    if {$west == 0} {
        set y_min $west_lly
        set y_max [expr {$west_ury - $open_depth}]
    } else {
        set y_min [expr {$west_lly + $open_depth}]
        set y_max $west_ury
    }
    foreach {name x_min x_max} [list "west gap of u_table_$west" $core_llx [expr {$west_llx - $macro_halo}] \
            "channel between u_table_$west and u_table_$east" [expr {$west_urx + $macro_halo}] [expr {$east_llx - $macro_halo}]] {
        if {![soft_found $x_min $y_min $x_max $y_max]} {
            fail [format "the $name has no soft blockage over %.2f to %.2f um in x and %.2f to %.2f um in y" \
                $x_min $x_max $y_min $y_max]
            incr keepout_faults
        }
    }
}
if {$tones == 4} {
    set x_min [expr {[lindex $capture_box(1) 0] - $macro_halo}]
    if {![soft_found $x_min [lindex $capture_box(1) 3] $core_urx [lindex $capture_box(0) 1]]} {
        fail "the gap between the capture buffers has no soft blockage"
        incr keepout_faults
    }
    set soft_text "the channels and the capture gap"
} else {
    if {![soft_found [expr {$column_llx - $macro_halo}] $column_ury $core_urx [lindex $capture_box(0) 1]]} {
        fail "the gap between u_table_4 and u_capture_0 has no soft blockage"
        incr keepout_faults
    }
    lassign $capture_box(1) llx lly urx ury
    if {![soft_found $core_llx $lly [expr {$llx - $macro_halo}] $ury]} {
        fail "the strip west of u_capture_1 has no soft blockage"
        incr keepout_faults
    }
    set soft_text "the channels, the column gap and west of u_capture_1"
}
if {!$keepout_faults} {
    pass "hard keep-outs round [llength $macros] macros, soft blockages in the west gaps, $soft_text"
}

# The corridor stays open to placement: the capture buffers' port registers sit at its south
# end and the trunk runs through it. Partial blockages may steer cells, but none may shut it.
set corridor_box [odb::Rect]
$corridor_box init [units [expr {$corridor_west + $macro_halo}]] [units $core_lly] \
    [units [expr {$corridor_east - $macro_halo}]] [units $core_ury]
set shut 0
foreach blockage [concat $hard $soft] { if {[overlaps $blockage $corridor_box]} { incr shut } }
set corridor_cells 0
foreach cell $cells { if {[overlaps [$cell getBBox] $corridor_box]} { incr corridor_cells } }
if {$shut} {
    fail "$shut hard or soft blockages lie over the corridor"
} elseif {!$corridor_cells} {
    fail "no cell is placed in the corridor"
} else {
    pass "corridor open to placement, $corridor_cells cells in it"
}

# pins: each port on its planned edge, within its planned stretch, on met1 to met4
# The west pins stand within the band, the north pins over the pocket from the corridor's west
# edge to the core's east edge, the test pins over the corridor's south end. At five tones the
# west pins stand beside the strips that u_capture_1 leaves in the band, adc_ref below it and
# the others above it.
set stretch [dict create \
    left [list $band_bottom $band_top "the band"] \
    top [list $corridor_west $core_urx "the pocket"] \
    bottom [list $corridor_west $corridor_east "the corridor"]]
set port_stretch {}
if {$tones == 5} {
    set port_stretch [list \
        adc_ref* [list $band_bottom [lindex $capture_box(1) 1] "the strip below u_capture_1"] \
        adc_* [list [lindex $capture_box(1) 3] $band_top "the strip above u_capture_1"]]
}
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $edge_of { if {[string match $pattern $name] && $edge eq ""} { set edge $side } }
    if {$edge eq ""} { fail "port $name has no planned edge"; incr pin_faults; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "port $name has no pin"; incr pin_faults; continue }
    set box [$bterm getBBox]
    set at [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $at $edge]} {
        fail "port $name is not on the $edge edge"
        incr pin_faults
        continue
    }
    lassign [dict get $stretch $edge] low high region
    foreach {pattern range} $port_stretch {
        if {[string match $pattern $name]} {
            lassign $range low high region
            break
        }
    }
    if {$edge eq "left"} {
        set from [microns [$box yMin]]
        set to [microns [$box yMax]]
    } else {
        set from [microns [$box xMin]]
        set to [microns [$box xMax]]
    }
    if {$from < $low || $to > $high} {
        fail [format "port $name at %.2f to %.2f um on the $edge edge is not beside $region (%.2f to %.2f um)" $from $to $low $high]
        incr pin_faults
    }
    foreach pin $pins {
        foreach pin_box [$pin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {![regexp {^met[1-4]$} $layer]} { fail "port $name has a pin on $layer"; incr pin_faults }
        }
    }
}
if {!$pin_faults} { pass "every signal port on its planned edge and stretch, on met1 to met4" }

# signal wiring stays on met1 to met4
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {![regexp {^(li1|met[1-4])$} [[$shape getTechLayer] getName]]} { incr high_wires }
    }
}
if {$high_wires} { fail "$high_wires signal wire shapes lie above met4" } else { pass "no signal wire above met4" }

# scan chains, traced from each scan_out back to a scan_in through flops, latches, buffers and inverters
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
set chains 0
set chained 0
set chain_lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set steps 0
    set start ""
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { set start [$port getName] }
        }
        if {$start ne ""} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdf|__sedf} $master]} {
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__dlxtn_} $master]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {![regexp {^scan_in\[\d+\]$} $start] || $length == 0} {
        fail "[$bterm getName] does not trace back to a scan_in through scan flops"
        continue
    }
    incr chains
    incr chained $length
    lappend chain_lengths "$start->[$bterm getName]:$length"
}
set scan_flops 0
foreach inst $cells { if {[regexp {__sdf|__sedf} [[$inst getMaster] getName]]} { incr scan_flops } }
if {$chains != $target_chains} {
    fail "$chains scan chains traced, the target is $target_chains"
} elseif {$chained != $scan_flops} {
    fail "the chains hold $chained of $scan_flops scan flops"
} else {
    pass "$chains scan chains hold all $scan_flops scan flops: $chain_lengths"
}

# scan_en reaches the flops through a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set direct [llength [$scan_enable getITerms]]
if {$direct > $scan_enable_fanout} {
    fail "scan_en drives $direct pins directly, no buffer tree"
} else {
    pass "scan_en drives $direct pins directly"
}

# report
finish
