# Bad input: u_capture_0 turned the other way (R90) on the same spot, so its port-0 pins face
# the east edge. The outline and every gap are unchanged, and only the orientation tells.
set inst [[ord::get_db_block] findInst u_capture_0.u_sram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "u_capture_0.u_sram turned to [$inst getOrient] at [$inst getLocation]"
