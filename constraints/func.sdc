# Borax-ADM functional mode

# clocks
# A speed grade's constraints set adc_clk_period before they source this file.
if {![info exists adc_clk_period]} {
    set adc_clk_period 12.5
}
create_clock -name adc_clk -period $adc_clk_period -waveform [list 0 [expr {$adc_clk_period / 2.0}]] [get_ports adc_clk]
set_clock_uncertainty -setup 0.35 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# cfg_clk is the SoC's divide-by-two of adc_clk and reaches our pin edge-aligned with it, so it is a
# clock of its own at its port, related to adc_clk, and the paths between the two are timed both ways.
create_clock -name cfg_clk -period [expr {2.0 * $adc_clk_period}] -waveform [list 0 $adc_clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.7 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

create_clock -name ts_clk -period 100.0 -waveform {0 50} [get_ports ts_clk]
set_clock_uncertainty -setup 0.7 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ts_clk]

# test controls
# Functional operation holds test_mode and scan_en low: the resets pass through their synchronizers,
# every clock gate follows its enable and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]

# converter
# The converter sends adc_clk with its data, so the budget counts from the adc_clk pin.
set_input_delay -clock adc_clk -max 5.0 [get_ports {adc_meas[*] adc_ref[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_meas[*] adc_ref[*]}]

# ts_clk crossings
# ts_clk is asynchronous to adc_clk. Every crossing ends in a synchronizer (sync pulse, Gray timestamp,
# reset state flags), so setup is bounded by one adc_clk period from launch to capture and hold is not checked.
set_max_delay $adc_clk_period -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks adc_clk]
