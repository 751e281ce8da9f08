# Clones of a regional gate, each beside its own group of SRAM clock pins

# A clone takes the gate's clock, enable and test-mode nets, so it gates exactly as the gate does.
# Only the SRAM clock pins move to it here; the registers follow the nearest clone once they are
# placed, in the clock-tree stage.
foreach {clone gate pins} $gate_clones {
    set icg [$block findInst $gate.u_icg]
    if {$icg eq "NULL"} { error "gate clones: no gate cell $gate.u_icg" }
    if {[$block findInst $clone.u_icg] ne "NULL"} { error "gate clones: $clone.u_icg exists already" }

    set copy [odb::dbInst_create $block [$icg getMaster] $clone.u_icg]
    set gclk [odb::dbNet_create $block ${clone}_gclk]
    foreach iterm [$icg getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK"} {
            [$copy findITerm $pin] connect $gclk
        } else {
            [$copy findITerm $pin] connect $net
        }
    }

    set old_gclk [[$icg findITerm GCLK] getNet]
    foreach name $pins {
        lassign [split $name /] inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "gate clones: no macro $inst_name" }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $old_gclk} { error "gate clones: $name is not clocked by $gate" }
        $iterm disconnect
        $iterm connect $gclk
    }
    puts "gate clones: $clone.u_icg beside $gate.u_icg takes [llength $pins] SRAM clock pins"
}
