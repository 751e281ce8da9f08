# Bad input: test_mode moved along the south edge to stand over u_table_3, off the corridor's
# south end. The pin stays on the south edge and on met2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [[$block findInst u_table_3.u_sram] getBBox]
set x [expr {([$table xMin] + [$table xMax]) / 2.0 / $dbu}]
place_pin -pin_name test_mode -layer met2 -location [list $x 0.5] -pin_size {0.28 1.0}
puts "test_mode moved to x $x um"
