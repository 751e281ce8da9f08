# Regional gates and their enable flops placed and fixed by the trunk plan

set band_center [expr {($band_bottom + $band_top) / 2}]
set placed_gates {}
foreach {gate share offset latency target} $trunk_plan {
    if {abs($latency + $target - $trunk_insertion) > 1e-6} {
        error "trunk plan: $gate aims at [expr {$latency + $target}] ns, not $trunk_insertion"
    }
    set icg [$block findInst $gate.u_icg]
    if {$icg eq "NULL"} { error "trunk plan: no gate cell $gate.u_icg" }

    # The enable flop drives the gate's GATE pin directly.
    set enable_net [[$icg findITerm GATE] getNet]
    set enable_flop ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal]} { set enable_flop [$iterm getInst] }
    }
    if {$enable_flop eq ""} { error "trunk plan: no enable flop drives $gate" }

    set x [expr {$core_llx + $share * ($core_urx - $core_llx)}]
    set y [expr {$band_center + $offset}]
    set row [expr {round(($y - $core_lly) / $row_height)}]
    set y [expr {$core_lly + $row * $row_height}]
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set orient ""
    foreach placement_row [$block getRows] {
        if {[lindex [$placement_row getOrigin] 1] == [units $y]} { set orient [$placement_row getOrient] }
    }
    if {$orient eq ""} { error "trunk plan: no row at y $y for $gate" }

    # The enable flop sits west of the gate, and the pair moves east past any tap in the way. A clone
    # shares the enable flop of the gate placed before it, and stands alone.
    set flop_width [microns [[$enable_flop getMaster] getWidth]]
    if {[$enable_flop getPlacementStatus] eq "FIRM"} { set flop_width 0.0 }
    set span [expr {$flop_width + [microns [[$icg getMaster] getWidth]]}]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master && [lindex [$inst getLocation] 1] == [units $y]} {
            lappend taps [microns [lindex [$inst getLocation] 0]]
        }
    }
    set start [expr {$x - $flop_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach tap $taps {
            if {$tap + $site_width > $start + 1e-6 && $tap < $start + $span - 1e-6} {
                set start [expr {$tap + $site_width}]
                set moved 1
            }
        }
    }
    set x [expr {$start + $flop_width}]
    set pair [list $enable_flop $icg]
    if {$flop_width == 0.0} { set pair [list $icg $icg] }
    foreach inst $pair location [list $start $x] {
        $inst setOrient $orient
        $inst setLocation [units $location] [units $y]
        $inst setPlacementStatus FIRM
    }
    lappend placed_gates $gate [format "%.2f %.2f" [microns [lindex [$icg getLocation] 0]] $y]
    puts [format "trunk plan: %-13s at (%.2f, %.2f) um, target arrival %.2f ns" $gate \
        [microns [lindex [$icg getLocation] 0]] $y $target]
}
