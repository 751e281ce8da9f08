# Bad input: u_capture_1 moved down onto the top edge of u_table_2, which leaves no rows between
# them for its registers and the adc_ref nets.
set block [ord::get_db_block]
set inst [$block findInst u_capture_1.u_sram]
set table [[$block findInst u_table_2.u_sram] getBBox]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [$table yMax]
$inst setPlacementStatus FIRM
puts "u_capture_1.u_sram moved to [$inst getLocation]"
