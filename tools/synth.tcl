# Synthesis for the slow corner, of the top that SYNTH_TOP names
# Arguments: netlist, stat report, file list, SDC; libraries and LEFs come from the environment.
lassign $argv netlist stat_report file_list sdc_file

set_thread_count $::env(SYNTH_THREADS)

# libraries
# Standard cells first, since the first Liberty sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# register and gating policy
# Registers keep their names and polarity so that the RTL checks of sign-off and the equivalence
# proof pair them one to one, constant and equal ones included.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# design
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
set_reset_inputs {adc_rst_n cfg_rst_n ts_rst_n}
read_rtl -top $::env(SYNTH_TOP) {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# The regional gates are instantiated by hand and one of them may sit open for long stretches.
set_dont_touch [get_cells -hierarchical {u_cg_*.u_icg}]
# The reset bypass multiplexers stay single cells, so that case analysis on test_mode cuts the
# reset pins off every register but the synchronizers.
set_dont_touch [get_cells -hierarchical {u_*_rst.u_*_bypass}]

synthesize
report_results
report_checks -path_count 5 -digits 3
report_cell_usage > $stat_report
write_netlist $netlist
