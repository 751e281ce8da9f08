# Bad input: every via4 of the supply nets over u_capture_0 is removed, which leaves its supply
# bars without a single cut. The supply report sources it after the layout is read.
set inst [[ord::get_db_block] findInst u_capture_0.u_sram]
set area [$inst getBBox]
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            if {[$sbox xMax] < [$area xMin] || [$sbox xMin] > [$area xMax] || [$sbox yMax] < [$area yMin] || [$sbox yMin] > [$area yMax]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[lsearch [lmap box [$via getBoxes] {[$box getTechLayer] getName}] via4] < 0} continue
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "removed $removed via4 vias over u_capture_0.u_sram"
