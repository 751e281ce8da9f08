# Clock pin slew repair of the ECO stage, sourced by flow/eco.tcl where a layout sets eco_clock_slew
#
# Each driver of register or macro clock pins whose worst pin slew at the typical corner passes the
# bound takes the next larger clock cell of its
# kind; at the largest it gets a twin of the same cell on the same input net, placed at the middle
# of the half of its loads that lies farther from it, and that half moves to the twin. Clock gates
# keep their loads, and are reported. The figures after each round come from the wires estimated
# for the changed nets, so the routed figures are sign-off's.

set eco_clock_cell_sizes {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
lappend eco_clock_cell_sizes {*}{
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set eco_clock_cell_largest {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__buf_16
}

# register and macro clock pins of every clock port, grouped by the cell that drives their net
proc eco_clock_drivers {} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            foreach iterm [trim_sinks [$bterm getNet]] {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                dict lappend drivers [[$driver getInst] getName] $iterm
            }
        }
    }
    return $drivers
}

# the greatest rising or falling slew at the typical corner over the pins
proc eco_worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set pin [timing_pin $iterm]
        with_output_to_variable line {report_slews -scenes typical -digits 5 $pin}
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
            error "clock pin slew: no typical slew at [get_full_name $pin]: $line"
        }
        set worst [expr {max($worst, $rise, $fall)}]
    }
    return $worst
}

proc eco_signal_terms {cell} {
    set in ""
    set out ""
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
    }
    list $in $out
}

# The twin takes the half of the loads farther from the driver, split along the longer side of
# their box.
proc eco_split_driver {cell} {
    set block [ord::get_db_block]
    lassign [eco_signal_terms $cell] in out
    set net [$out getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [lrange [$out getAvgXY] 1 2] dx dy
    set driver_at [expr {$axis == 1 ? $dx : $dy}]
    set middle [lindex $sorted $half $axis]
    set far [expr {$driver_at < $middle ? $high : $low}]
    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]]] / [llength $far])}]
    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]]] / [llength $far])}]

    set master [$cell getMaster]
    set twin [odb::dbInst_create $block $master "[$cell getName]_twin"]
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$in getMTerm] getName]] connect [$in getNet]
    [$twin findITerm [[$out getMTerm] getName]] connect $twin_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setOrient R0
    $twin setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    return [format "%d of %d loads to %s at (%.1f %.1f)" [llength $far] [llength $loads] [$twin getName] \
        [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}

proc eco_clock_slew_repair {bound} {
    global eco_clock_cell_sizes eco_clock_cell_largest
    set block [ord::get_db_block]
    set lines [list [format "clock pin slew, typical corner: bound %.3f ns" $bound]]
    set done {}
    for {set round 1} {$round <= 3} {incr round} {
        sta::find_timing
        set drivers [eco_clock_drivers]
        set over {}
        dict for {name iterms} $drivers {
            set worst [eco_worst_slew $iterms]
            if {$worst > $bound} { lappend over [list $name $worst [llength $iterms]] }
        }
        if {[llength $over] == 0} {
            lappend lines "round $round: no clock pin above the bound"
            break
        }
        set changed 0
        foreach entry [lsort -real -decreasing -index 1 $over] {
            lassign $entry name worst count
            set cell [$block findInst $name]
            set master [[$cell getMaster] getName]
            set line [format "round %d: %s (%s, %d pins) %.3f ns" $round $name $master $count $worst]
            set index [lsearch $eco_clock_cell_sizes $master]
            set touch [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            if {$index >= 0 && $master ni $eco_clock_cell_largest} {
                set larger [lindex $eco_clock_cell_sizes [expr {$index + 1}]]
                $cell swapMaster [[ord::get_db] findMaster $larger]
                lappend lines "$line: to $larger"
                incr changed
            } elseif {$master in $eco_clock_cell_largest && $name ni $done} {
                lappend lines "$line: [eco_split_driver $cell]"
                lappend done $name
                incr changed
            } else {
                lappend lines "$line: kept"
            }
            $cell setDoNotTouch $touch
        }
        if {$changed == 0} break
    }
    sta::find_timing
    set worst 0.0
    dict for {name iterms} [eco_clock_drivers] {
        set worst [expr {max($worst, [eco_worst_slew $iterms])}]
    }
    lappend lines [format "worst clock pin slew after the repair, on estimated wires for changed nets: %.3f ns" $worst]
    return $lines
}
