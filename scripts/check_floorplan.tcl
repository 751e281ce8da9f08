# Floorplan and scan targets, held on a placed DEF and on the flow's settings
# Inputs come from the environment: CHECK_LEFS, CHECK_DEF, CHECK_SETTINGS, CHECK_REPORT, and
# CHECK_OVERRIDE (Tcl run after the settings, to see the check fail on a wrong one).

# targets of the specification
set target_utilization 0.48
# Placement repair adds buffers after the outline is sized, so the placed figure may stand a
# little above the target; the routed figure is held to one point elsewhere.
set utilization_low 0.47
set utilization_high 0.50
set target_aspect 1.5
set aspect_tolerance 0.005
set target_chains 8
set target_routing_layers met1-met4
set scan_enable_fanout 64
set edge_of {
    adc_* left
    s_axi_* top cfg_* top res_* top ts_* top irq top
    scan_* bottom test_mode bottom
}

set failures {}
set lines {}
proc fail {text} { lappend ::failures $text; lappend ::lines "FAIL: $text" }
proc pass {text} { lappend ::lines "pass: $text" }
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc width {box} { expr {[$box xMax] - [$box xMin]} }
proc height {box} { expr {[$box yMax] - [$box yMin]} }
proc area {box} { expr {[microns [width $box]] * [microns [height $box]]} }

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([width $die]) / [height $die]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "die %.2f x %.2f um has an aspect of %.4f, not %.1f" [microns [width $die]] [microns [height $die]] $aspect $target_aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.4f" [microns [width $die]] [microns [height $die]] $aspect]
}

# utilization: standard cells with taps over the core less the macros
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
set utilization [expr {$cell_area / ([area $core] - $macro_area)}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.4f lies outside %.2f to %.2f" $utilization $utilization_low $utilization_high]
} else {
    pass [format "utilization %.4f" $utilization]
}

# macro rows and orientation
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle ? "north" : "south"}]
    set planned [expr {$row eq "north" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $planned} {
        fail "[$inst getName] in the $row row is [$inst getOrient], planned $planned"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    lappend $row [list [$box xMin] $inst]
}
foreach row {north south} {
    set order [lmap item [lsort -integer -index 0 [set $row]] {[[lindex $item 1] getMaster] getName}]
    if {[llength $order] != 3 || ![string match "*2kbyte*" [lindex $order 0]] || ![string match "*2kbyte*" [lindex $order 1]] ||
        ![string match "*1kbyte*" [lindex $order 2]]} {
        fail "$row row holds $order, planned table, table, capture buffer"
    } else {
        pass "$row row: table, table, capture buffer, [expr {$row eq "north" ? "R0" : "MX"}]"
    }
}

# keep-outs: a hard blockage over each macro and its halo, a soft one in each channel,
# no cell within a halo, no row under a macro
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
}
proc covers {outer inner} {
    expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] && [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set keepout_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set guarded 0
    foreach blockage $hard { if {[covers $blockage $box] && [width $blockage] > [width $box]} { set guarded $blockage } }
    if {$guarded eq 0} {
        fail "[$inst getName] has no hard keep-out round it"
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
foreach row {north south} {
    set sorted [lmap item [lsort -integer -index 0 [set $row]] {[lindex $item 1] getBBox}]
    foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
        set found 0
        foreach blockage $soft {
            if {[$blockage xMin] >= [$west xMax] && [$blockage xMax] <= [$east xMin] && [height $blockage] > 0} { set found 1 }
        }
        if {!$found} {
            fail [format "the $row channel at x %.1f um has no soft blockage" [microns [$west xMax]]]
            incr keepout_faults
        }
    }
}
if {!$keepout_faults} { pass "keep-outs round [llength $macros] macros and soft blockages in the channels" }

# pin sides, and north and south pins clear of the macros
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
    if {$edge in {top bottom}} {
        foreach item [set [expr {$edge eq "top" ? "north" : "south"}]] {
            set macro_box [[lindex $item 1] getBBox]
            if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]} {
                fail "port $name lies over [[lindex $item 1] getName], not over a channel or end gap"
                incr pin_faults
            }
        }
    }
    foreach pin $pins {
        foreach pin_box [$pin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {![regexp {^met[1-4]$} $layer]} { fail "port $name has a pin on $layer"; incr pin_faults }
        }
    }
}
if {!$pin_faults} { pass "every signal port on its planned edge, on met1 to met4" }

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
lappend lines [expr {[llength $failures] ? "FAIL: [llength $failures] floorplan checks failed" : "PASS: floorplan and scan targets"}]
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    puts $out $report
    close $out
}
exit [expr {[llength $failures] > 0}]
