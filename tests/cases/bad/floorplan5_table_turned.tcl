# Bad input: u_table_4 turned R90 on the same spot, so its port-0 pins face the east edge. The
# outline and every gap are unchanged, and only the orientation and the pins' side tell.
set inst [[ord::get_db_block] findInst g_tone_4.u_table_4.u_sram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "g_tone_4.u_table_4.u_sram turned to [$inst getOrient] at [$inst getLocation]"
