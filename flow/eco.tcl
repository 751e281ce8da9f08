# ECO on the routed database: timing and limits on extracted wires, mended by incremental routing

source [file join [file dirname [info script]] settings.tcl]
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
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Each corner takes the wires extracted by its own rules, as sign-off reads them.
proc extract_corners {stem} {
    foreach corner {slow fast} rules [list $::env(RCX_RULES) $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $stem.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $stem.$corner.spef
    }
}

proc report_state {title} {
    set lines [list $title]
    foreach {check kind corner} {setup max slow hold min fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s %s: worst %.3f ns, total %.3f ns" $check $corner \
            [expr {[sta::worst_slack_scene $scene $kind] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]]
    }
    return [join $lines "\n"]
}

set scratch $results/eco
file mkdir $scratch
extract_corners $scratch/before
set before [report_state "before the ECO, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_before.rpt

# repair
# Setup at the slow corner, hold at the fast one with a margin, and the limits; only the nets that
# the edits touch are routed again.
# The margins cover the gap between this extraction and sign-off's, which read setup up to 0.16 ns
# worse and slews a few percent slower.
set eco_setup_margin 0.2
set eco_hold_margin 0.05
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again.
set antenna_diode sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $reports/eco_antennas.rpt] == 0} break
    repair_antennas $antenna_diode -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
global_connect

extract_corners $scratch/after
set after [report_state "after the ECO, extracted"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_after.rpt
set channel [open $reports/eco_timing.rpt w]
puts $channel "$before\n\n$after"
close $channel
puts "$before\n\n$after"

write_db $results/5_eco.odb
write_def $results/5_eco.def
