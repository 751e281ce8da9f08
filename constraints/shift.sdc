# Borax-ADM scan shift mode

# functional adc_clk period, which bounds the reset paths
# A speed grade's constraints set adc_clk_period before they source this file.
if {![info exists adc_clk_period]} {
    set adc_clk_period 12.5
}

# clocks
# The SoC drives all three clock pins from one 20 MHz test clock in phase, so the three clocks are
# synchronous here and every path between them is timed.
create_clock -name adc_clk -period 50.0 -waveform {0 25} [get_ports adc_clk]
set_clock_uncertainty -setup 0.35 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

create_clock -name cfg_clk -period 50.0 -waveform {0 25} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.7 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

create_clock -name ts_clk -period 50.0 -waveform {0 25} [get_ports ts_clk]
set_clock_uncertainty -setup 0.7 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ts_clk]

# test controls
# Shift holds test_mode and scan_en high: the reset synchronizers are bypassed, every clock gate is
# forced open through its test enable and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The resets stay released while the chains shift, since a reset would clear the chains.
# With test_mode at 1 they reach the flops past their synchronizers, so without this the
# reset bound would also time each clear pin through the flop to the output ports.
set_case_analysis 1 [get_ports {adc_rst_n cfg_rst_n ts_rst_n}]

source [file join [file dirname [info script]] interfaces.sdc]

# converter
# In shift the test clock, not the converter, drives adc_clk, so the converter budget counts
# from the mean clock arrival like every other port.
set converter_clock [at_mean_arrival adc_clk]
set_input_delay {*}$converter_clock -max 5.0 [get_ports {adc_meas[*] adc_ref[*]}]
set_input_delay {*}$converter_clock -min 0.0 [get_ports {adc_meas[*] adc_ref[*]}]
