# Functional ECO on the routed database of the release: the changed cones of the patched RTL

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(SRAM_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]

global_route -start_incremental

# edits
# The edit list names each cone input by what drives it: a register, clock gate or macro pin, a
# port, or a tie cell. New cells and nets take the names that the list gives them.
set added_cells {}
set touched_nets {}
set old_endpoint_nets {}
set tie_count 0

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc driver_net {reference} {
    lassign $reference kind what
    switch -- $kind {
        net {
            return [eco_net $what]
        }
        pin {
            set split [string last / $what]
            set inst [$::block findInst [string range $what 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "functional ECO: no instance for $what" }
            set iterm [$inst findITerm [string range $what [expr {$split + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_net "eco_net_[$inst getId]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
            }
            lappend ::touched_nets $net
            return $net
        }
        port {
            set bterm [$::block findBTerm $what]
            if {$bterm eq "NULL"} { error "functional ECO: no port $what" }
            set net [$bterm getNet]
            # An input port that drives a single buffer hands its loads the buffer's output.
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm X] getNet]
                }
            }
            lappend ::touched_nets $net
            return $net
        }
        tie {
            set name "eco_tie_[incr ::tie_count]"
            set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] $name]
            lappend ::added_cells $inst
            set net [eco_net "${name}_net"]
            [$inst findITerm [expr {$what eq "1" ? "HI" : "LO"}]] connect $net
            return $net
        }
    }
    error "functional ECO: cannot read $reference"
}

proc eco_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "functional ECO: no master $master" }
    lappend ::added_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_connect {name pin reference} {
    set inst [$::block findInst $name]
    set net [driver_net $reference]
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
}

proc eco_endpoint {name pin reference} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "functional ECO: no register $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::old_endpoint_nets $old
        lappend ::touched_nets $old
    }
    set net [driver_net $reference]
    $iterm connect $net
    lappend ::touched_nets $net
}

source $::env(ECO_EDITS)
puts "functional ECO: [llength $added_cells] cells added"

# old cones
# Logic that now drives nothing but antenna diodes goes, with those diodes.
proc is_diode {inst} { regexp {__diode_\d+$} [[$inst getMaster] getName] }
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [is_diode $inst]} { return 0 }
    if {[regexp {__(df|dl|sdf|sdl|tap|fill|decap|conb)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {![is_diode [$load getInst]]} { return 0 }
        }
    }
    return 1
}
set removed_names {}
set candidates $old_endpoint_nets
while {[llength $candidates] > 0} {
    set next {}
    foreach net $candidates {
        if {[catch {$net getName}]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![removable $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {[is_diode [$load getInst]]} {
                        lappend removed_names [[$load getInst] getName]
                        odb::dbInst_destroy [$load getInst]
                    }
                }
            }
            lappend removed_names [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    set candidates [lsort -unique $next]
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}
puts "functional ECO: [llength $removed_names] cells removed"

# placement
# Each new cell starts at the mean of the placed pins on its nets and is legalized into a free
# site while every other cell stays locked.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lappend points [$cell getLocation]
        }
    }
    return $points
}
foreach pass {1 2 3 4 5 6} {
    foreach inst $added_cells {
        if {[$inst isPlaced]} continue
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added_cells {
    if {![$inst isPlaced]} { error "functional ECO: [$inst getName] has no placed neighbour" }
}
array set is_added {}
foreach inst $added_cells {
    set is_added([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_added([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement

# repair
# The carried cells come with synthesis's sizes and no buffers. Only they and the buffers that
# repair adds may change: every cell of the release is held as it is.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {![info exists is_added([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set eco_setup_margin 0.2
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
# Cells that repair added are the only unlocked ones besides the carried cells.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_added([$inst getName])]} {
        set is_added([$inst getName]) 1
        lappend added_cells $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# routing
# The touched nets lose their wires and are routed again with the new ones.
foreach net [lsort -unique $touched_nets] {
    if {[catch {$net getName}]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Off by default, the router may move any wire to make way for the new ones, and release 1.1's
# ECO rerouted 538 nets that it did not touch (runs, record 21). With ECO_KEEP_ROUTES=1 every
# untouched net is held FIXED through the routing below, except where a li1 or met1 wire or a via
# of it lies over a new cell: such a wire covers the cell's pins and has to move.
set keep_routes [expr {[info exists ::env(ECO_KEEP_ROUTES)] && $::env(ECO_KEEP_ROUTES)}]
set kept_nets {}
if {$keep_routes} {
    set pin_layers {li1 met1}
    set cell_boxes {}
    foreach inst $added_cells {
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    array set is_touched {}
    foreach net $touched_nets {
        if {[catch {set is_touched([$net getName]) 1}]} continue
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL" || [info exists is_touched([$net getName])]} continue
        set bbox [$wire getBBox]
        set near {}
        foreach box $cell_boxes {
            lassign $box x0 y0 x1 y1
            if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
                lappend near $box
            }
        }
        set over 0
        if {[llength $near] > 0} {
            foreach_wire_shape shape $wire {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $pin_layers} continue
                foreach box $near {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                        set over 1
                        break
                    }
                }
                if {$over} break
            }
        }
        if {!$over} {
            $net setWireType FIXED
            lappend kept_nets $net
        }
    }
    puts "functional ECO: [llength $kept_nets] untouched nets held as routed"
}

global_route -end_incremental
detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1

# Antenna repair follows the last routing change.
set antenna_diode sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $reports/functional_eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1
}
global_connect
foreach net $kept_nets {
    if {[catch {$net getName}]} continue
    $net setWireType ROUTED
}

# report
set lines [list "Generated by flow/functional_eco.tcl, not to be edited" \
    "cells added: [llength $added_cells]" "cells removed: [llength $removed_names]"]
foreach name [lsort $removed_names] {
    lappend lines "  removed $name"
}
lappend lines "antenna violations [check_antennas -report_file $reports/functional_eco_antennas.rpt]"
lappend lines "wiring faults [count_wiring_faults]"
set channel [open $reports/functional_eco.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

write_db $results/5_eco.odb
write_def $results/5_eco.def
