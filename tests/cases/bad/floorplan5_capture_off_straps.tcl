# Bad input: u_capture_0 raised half a met5 strap pitch (13.3 um). The gap below it and the
# pocket stay within their plan, but its supply bars now lie between the straps.
set block [ord::get_db_block]
set inst [$block findInst u_capture_0.u_sram]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(13.3 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus FIRM
puts "u_capture_0.u_sram moved to [$inst getLocation]"
