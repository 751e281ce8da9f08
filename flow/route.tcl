# Global routing, timing repair on global routes, antenna repair and detailed routing

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# libraries at the slow and the fast corner
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(SRAM_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_extraction_rules $::env(RCX_RULES)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# SRAM antenna values
# The SRAM LEFs state no gate area on their inputs, so no antenna rule would hold the nets into
# them. Sign-off reads run-time LEF copies with a gate area on each input. The router takes a third
# of that figure, since its own count of the ratios on these pins came out well below sign-off's.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [info exists antenna_done([$master getName])]} continue
    set antenna_done([$master getName]) 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
        }
        set model [$mterm getDefaultAntennaModel]
        if {[llength [$model getGateArea]] == 0} {
            $model addGateAreaEntry [expr {$::env(SRAM_GATE_AREA) / 3.0}]
        }
    }
}

# SRAM input buffers
# Each SRAM signal input is driven by a buffer of its own beside the pin, so that the long wires end
# on a cell's gate and the macro sees only a short stub. The router's and sign-off's counts of the
# ratios on the macro pins disagree, and a stub passes both.
set sram_buffer sky130_fd_sc_hd__buf_2
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $sram_buffer -load_pins [list [timing_pin $iterm]] -location $place \
            -buffer_name sram_input -net_name sram_input
        incr buffered
    }
}
puts "SRAM inputs buffered: $buffered"

# SRAM output buffers
# The SRAM outputs may drive 27.6 fF, and their nets are not repaired once placed: a port-1
# read register away from its table's far edge loads the pin with up to 86 fF of wire. Each
# output with a load further than the reach below gets a buffer beside the pin.
set sram_output_buffer sky130_fd_sc_hd__buf_4
set sram_output_reach 40.0
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            if {$found && abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $y) > $sram_output_reach} { set far 1 }
        }
        if {!$far} continue
        insert_buffer -buffer_cell $sram_output_buffer -net [timing_net $net] -location [list $x $y] \
            -buffer_name sram_output -net_name sram_output
        incr buffered
    }
}
puts "SRAM outputs buffered: $buffered"
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# Clock cells stay as built, but their nets take antenna cures from the router.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch]} {
        unset_dont_touch [timing_net $net]
    }
}

# global route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
global_route -congestion_report_file $reports/route_congestion.rpt

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_global_timing.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_timing.rpt
set route_setup_margin 0.1
set route_hold_margin 0.1
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# A layout may narrow this repair to the failing paths (route_setup_scope failing).
if {![info exists route_setup_scope]} { set route_setup_scope all }
repair_setup_paths $route_setup_margin $route_setup_scope
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/route_global_timing.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_timing.rpt
report_tns -max -digits 3 >> $reports/route_global_timing.rpt
report_tns -min -digits 3 >> $reports/route_global_timing.rpt

# antennas on the global routes
# A margin below the allowed ratios leaves room for the detours of detailed routing.
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 4
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

# detailed route
# Antennas that the router leaves get diodes and a new route, a few rounds at most. The first round
# also takes the nets within a fifth of their limit, since sign-off's own count of the ratios came
# out a few percent above the router's.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
repair_antennas $antenna_diode -ratio_margin 20
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/route_antennas.rpt]
    if {$antennas == 0} break
    puts "antenna round $round: $antennas nets"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# summary
proc count_lines {file pattern} {
    set channel [open $file]
    set count [llength [lsearch -all [split [read $channel] "\n"] $pattern]]
    close $channel
    return $count
}
check_route_rules $reports/route_drc.rpt
set summary [list \
    "congested gcells [count_lines $reports/route_congestion.rpt {violation type:*}]" \
    "router violations [count_lines $reports/route_drc.rpt {violation type:*}]" \
    "antenna violations [check_antennas -report_file $reports/route_antennas.rpt]" \
    "wiring faults [count_wiring_faults]"]
set channel [open $reports/route_summary.rpt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

write_db $results/5_route.odb
write_def $results/5_route.def
