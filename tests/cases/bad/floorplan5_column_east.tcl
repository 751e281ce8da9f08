# Bad input: u_table_4 and u_capture_0 moved 20 um east, which halves the east gap and widens
# the corridor. Their heights and the straps over their supply bars are unchanged.
set block [ord::get_db_block]
set shift [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach name {g_tone_4.u_table_4.u_sram u_capture_0.u_sram} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts "$name moved to [$inst getLocation]"
}
