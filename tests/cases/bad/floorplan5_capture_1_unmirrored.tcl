# Bad input: u_capture_1 upright but not mirrored (R0) on the same spot, so its port-0 pins face
# the west edge instead of the band.
set inst [[ord::get_db_block] findInst u_capture_1.u_sram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "u_capture_1.u_sram turned to [$inst getOrient] at [$inst getLocation]"
