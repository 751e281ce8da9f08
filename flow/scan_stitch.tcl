# Scan chains stitched by location after the first global placement
#
# The scan flops are cut into vertical stripes of equal count, one chain a stripe, and each
# stripe is walked clock domain by clock domain in a serpentine over rows of flops. A lockup
# latch is put wherever a chain passes from one clock tree to another, and no chain ends on
# the first stage of a synchronizer.

set scan_masters [lmap family [dict values $scan_twins] {string cat $family _}]
proc is_scan_flop {inst} {
    set name [[$inst getMaster] getName]
    foreach prefix $::scan_masters { if {[string match "${prefix}*" $name]} { return 1 } }
    return 0
}

# The clock port behind a pin, through buffers, inverters and clock gates.
array set clock_root {}
proc clock_root_of {net} {
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[info exists ::clock_root($name)]} { return $::clock_root($name) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
                set root [clock_root_of [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} $master]} {
                set root [clock_root_of [[$driver findITerm A] getNet]]
            }
        }
    }
    set ::clock_root($name) $root
    return $root
}

# The flop behind a data pin, through buffers; empty for logic, ports and constants.
proc flop_behind {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[is_scan_flop $driver]} { return $driver }
        if {[regexp {__buf_} $master]} { return [flop_behind [[$driver findITerm A] getNet]] }
    }
    return ""
}

proc is_constant {net} {
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "*__conb_*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# scan flops with their clock domain
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root_of [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "scan: no clock port found behind [$inst getName]" }
    lappend flops $inst
    dict set domains $inst $root
}
set clock_order [lsort -unique [dict values $domains]]
puts "scan: [llength $flops] flops in clock domains $clock_order"

# A first stage takes data from another clock domain, or a constant as in a reset synchronizer.
# The synchronizer wrappers also name it, which catches a stage whose source lies behind logic
# that the trace does not follow.
set first_stages {}
foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    set source [flop_behind $data]
    if {($source ne "" && [dict get $domains $source] ne [dict get $domains $inst]) || [is_constant $data] ||
        [string match {*.first_stage*} [$inst getName]]} {
        dict set first_stages $inst 1
    }
}
puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# stripes by x, equal in count
set by_x [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
set count [llength $by_x]
set chains {}

# A flop behind no clock gate: its clock net reaches the port through buffers alone.
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# A chain ends on an adc_clk flop with a reset that is no synchronizer's first stage.
proc ends_chain {inst} {
    expr {![dict exists $::first_stages $inst] && [dict get $::domains $inst] eq "adc_clk" &&
        [regexp {__sdf[rs]} [[$inst getMaster] getName]]}
}

# The first and the last flop of a chain are timed against the scan ports, so they should sit
# near the trunk's mean arrival: where the stripe has one, each is an adc_clk flop behind no
# regional or finer gate. A gated flop placed at a scan pin 700 um from its gate came 0.57 ns
# after the mean. A chain starts on no synchronizer's first stage, which may feed nothing but
# its second stage.
proc starts_chain {inst} {
    expr {![dict exists $::first_stages $inst] && [dict get $::domains $inst] eq "adc_clk" && [ungated $inst]}
}

set moved {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lmap item [lrange $by_x $first $last] {
        expr {[dict exists $moved [lindex $item 0]] ? [continue] : [lindex $item 0]}
    }]

    # A stripe of datapath registers alone, none with a reset, takes the nearest flop east of it
    # that can end a chain and that no other stripe has taken.
    if {![llength [lmap inst $stripe {expr {[ends_chain $inst] ? $inst : [continue]}}]]} {
        foreach item [lrange $by_x [expr {$last + 1}] end] {
            set inst [lindex $item 0]
            if {[dict exists $moved $inst] || ![ends_chain $inst]} continue
            lappend stripe $inst
            dict set moved $inst 1
            break
        }
    }

    # serpentine over rows of flops, domain by domain
    set order {}
    foreach domain $clock_order {
        set rows {}
        foreach inst $stripe {
            if {[dict get $domains $inst] ne $domain} continue
            lassign [$inst getLocation] x y
            dict lappend rows [expr {$y / [units [expr {4 * $row_height}]]}] [list $inst $x]
        }
        set reverse 0
        set segment {}
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 1 [dict get $rows $row]]
            if {$reverse} { set sorted [lreverse $sorted] }
            lappend segment {*}[lmap item $sorted {lindex $item 0}]
            set reverse [expr {!$reverse}]
        }

        # A lockup latch follows the last flop of a domain, and a synchronizer's first stage may
        # feed nothing but its second stage, so no first stage ends a segment.
        for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [lindex $segment $index]]} break
        }
        if {$index >= 0} {
            set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
        }
        lappend order {*}$segment
    }

    # The last flop drives scan_out, which is timed on adc_clk. It must be an adc_clk flop with a
    # reset, so that scan_out is known from reset on in functional mode and no ts_clk crossing
    # source reaches a port, and no synchronizer first stage; the nearest such flop before the
    # end takes its place, an ungated one where the stripe has one.
    # A flop that ends its domain's segment stays there when a first stage comes before it, or
    # that first stage would feed the lockup latch.
    set end -1
    foreach ungated_only {1 0} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![ends_chain $inst] || ($ungated_only && ![ungated $inst])} continue
            set next [lindex $order [expr {$index + 1}]]
            set previous [lindex $order [expr {$index - 1}]]
            if {$next ne "" && [dict get $domains $next] ne [dict get $domains $inst] && $index > 0 &&
                [dict exists $first_stages $previous]} continue
            set end $index
            break
        }
        if {$end >= 0} break
    }
    if {$end < 0} { error "scan: chain $chain has no flop with a reset to end on" }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # The nearest ungated flop that can start the chain takes the first place, unless it ends
    # its domain's segment after a first stage, which would then feed the lockup latch. A
    # stripe without one keeps its first flop.
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set inst [lindex $order $index]
        if {![starts_chain $inst]} continue
        set next [lindex $order [expr {$index + 1}]]
        set previous [lindex $order [expr {$index - 1}]]
        if {$next ne "" && [dict get $domains $next] ne [dict get $domains $inst] && $index > 0 &&
            [dict exists $first_stages $previous]} continue
        set order [concat [list $inst] [lreplace $order $index $index]]
        break
    }
    lappend chains $order
}

# Chain i runs from scan_in[i] to scan_out[i], and the stripes go to the chains west to east.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_inputs [$block findBTerm "scan_in\[$chain\]"]
    lappend scan_outputs [$block findBTerm "scan_out\[$chain\]"]
}
if {"NULL" in [concat $scan_inputs $scan_outputs]} {
    error "scan: $scan_chains chains need scan_in and scan_out ports 0 to [expr {$scan_chains - 1}]"
}

# stitching
set lockup_master [[ord::get_db] findMaster $lockup_latch]
set lockups 0
set chain_file [open $results/scan_chains.txt w]
foreach order $chains scan_input $scan_inputs scan_output $scan_outputs {
    set previous_net [$scan_input getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$scan_input getName]]
        $scan_input connect $previous_net
    }
    set previous_domain ""
    set previous_flop ""
    puts $chain_file "chain [$scan_input getName] [$scan_output getName] [llength $order]"
    foreach inst $order {
        set domain [dict get $domains $inst]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Lockup latch: open while the launching clock is low, so the next tree
            # captures the old value however late the launching edge comes.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            puts $chain_file "  lockup [$latch getName]"
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        puts $chain_file "  [$inst getName] $domain"
        set previous_net [[$inst findITerm Q] getNet]
        set previous_domain $domain
        set previous_flop $inst
    }

    # scan_out leaves its tie cell for the last flop of the chain.
    set tied [$scan_output getNet]
    if {$tied ne "NULL"} {
        $scan_output disconnect
        set loads 0
        foreach iterm [$tied getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {![llength [$tied getBTerms]] && !$loads} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $scan_output connect $previous_net
}
close $chain_file
global_connect
puts "scan: [llength $chains] chains of [lmap order $chains {llength $order}] flops, $lockups lockup latches"
