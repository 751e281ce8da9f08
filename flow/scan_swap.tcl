# Scan flops: each flop takes its scan twin, with the scan enable on SCE
# Until the chains are stitched, SCD reads the flop's own Q, so that no scan input is left open.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master_name -> family drive] || ![dict exists $scan_twins $family]} continue
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $family]_$drive"]

    # odb swaps only masters with the same pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "${name}_q"] }
    [$scan_flop findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
if {$swapped == 0} { error "scan: no flop found to swap" }
global_connect

# Clock gates: the fine gates of synthesis take their twins with a test enable on scan_en, so
# that every flop behind them shifts. Not on test_mode: these gates carry their registers'
# enables, which must still hold while test_mode alone is set.
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__dlclkp_(\d+)$} $master_name -> drive]} continue
    set twin [[ord::get_db] findMaster "sky130_fd_sc_hd__sdlclkp_$drive"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$gate findITerm $pin] connect $net }
    [$gate findITerm SCE] connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates swapped to their twins with a test enable"
global_connect
