# Bad input: routing obstructions on met1 to met4 in a 4 um band along the west edge of
# u_capture_0, where its port-0 data pins face the cells. The access report sources it after the
# layout is read.
set block [ord::get_db_block]
set area [[$block findInst u_capture_0.u_sram] getBBox]
set band [expr {4 * [$block getDbUnitsPerMicron]}]
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
        [expr {[$area xMin] - $band}] [$area yMin] [$area xMin] [$area yMax]
}
puts "walled the west edge of u_capture_0.u_sram on met1 to met4"
