# Cell count of the synthesized netlist

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design $design

set cells 0
set flops 0
set area 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {__(tap|fill|decap)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {__s?e?df} [$master getName]]} { incr flops }
}

set summary [open $reports/synth_summary.rpt w]
puts $summary "netlist $::env(NETLIST)"
puts $summary "standard cells $cells"
puts $summary "flops $flops"
puts $summary [format "standard cell area %.0f um2" $area]
puts $summary "macros $macros"
close $summary
