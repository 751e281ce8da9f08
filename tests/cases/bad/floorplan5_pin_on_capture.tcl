# Bad input: adc_clk moved along the west edge to stand beside the middle of u_capture_1, off
# the strip above it. The pin stays on the west edge and on met3.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture [[$block findInst u_capture_1.u_sram] getBBox]
set y [expr {([$capture yMin] + [$capture yMax]) / 2.0 / $dbu}]
place_pin -pin_name adc_clk -layer met3 -location [list 0.4 $y] -pin_size {0.8 0.3}
puts "adc_clk moved to y $y um"
