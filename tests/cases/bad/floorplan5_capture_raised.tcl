# Bad input: u_capture_0 raised two met5 strap pitches (53.2 um), so its supply bars still lie
# under straps but the pocket above it shrinks to about 107 um.
set block [ord::get_db_block]
set inst [$block findInst u_capture_0.u_sram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(53.2 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus FIRM
puts "u_capture_0.u_sram moved to [$inst getLocation]"
