# Netlist of the placed design for the equivalence proof

read_db $::env(EQCHECK_ODB)
set block [ord::get_db_block]

# scan outputs
# The RTL ties scan_out low and only the stitched chains drive it, so the proof compares the
# design without these ports, as the reference is written.
set removed 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out(\[\d+\])?$} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} { error "eqcheck netlist: no scan_out port found" }
puts "eqcheck netlist: $removed scan_out ports taken off"

# broken gate, for the proof's bad input
# The first logic gate behind the port takes its dual cell (or3 for and3, nor2 for nand2).
if {[info exists ::env(EQCHECK_BREAK_PORT)] && $::env(EQCHECK_BREAK_PORT) ne ""} {
    set duals {
        and2 or2 or2 and2 and3 or3 or3 and3 and4 or4 or4 and4
        nand2 nor2 nor2 nand2 nand3 nor3 nor3 nand3 nand4 nor4 nor4 nand4
        a21o o21a o21a a21o a21oi o21ai o21ai a21oi a22o o22a o22a a22o a22oi o22ai o22ai a22oi
    }
    set port [$block findBTerm $::env(EQCHECK_BREAK_PORT)]
    if {$port eq "NULL"} { error "eqcheck netlist: no port $::env(EQCHECK_BREAK_PORT)" }
    set net [$port getNet]
    set broken ""
    while {$broken eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_(\d+)$} $master -> function drive]} break
        if {[regexp {^(clk)?(buf|inv)} $function]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[dict exists $duals $function]} {
            set dual [[ord::get_db] findMaster "sky130_fd_sc_hd__[dict get $duals $function]_$drive"]
            if {$dual eq "NULL"} break
            $driver swapMaster $dual
            set broken $driver
        } else {
            break
        }
    }
    if {$broken eq ""} { error "eqcheck netlist: no gate with a dual cell behind $::env(EQCHECK_BREAK_PORT)" }
    puts "eqcheck netlist: [$broken getName] behind $::env(EQCHECK_BREAK_PORT) broken, $master now [[$broken getMaster] getName]"
}

write_verilog $::env(EQCHECK_NETLIST_FILE)
