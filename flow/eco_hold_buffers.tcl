# Removal of hold buffers that no longer serve, sourced by flow/eco.tcl where a layout sets
# eco_spare_hold_buffers (the hold slack kept in reserve beyond the ECO's hold margin, in ns)
#
# Hold repair of the earlier stages names its cells hold*. On the late paths at the slow corner
# that lie within the setup margin, each such cell goes when the earliest path through its output
# at the fast corner keeps the hold margin and the reserve without the cell's own delay there.
# Each removal is judged on the timing after the ones before it.

proc eco_pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

proc eco_remove_spare_hold_buffers {setup_margin hold_margin reserve} {
    set lines [list [format "spare hold buffers: late paths under %.3f ns at the slow corner, hold margin %.3f ns and reserve %.3f ns at the fast one" \
        $setup_margin $hold_margin $reserve]]
    set removed 0
    set kept 0
    set seen {}
    for {set round 1} {$round <= 4} {incr round} {
        sta::find_timing
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $setup_margin]
        set candidates {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {![string match hold* $name] || $name in $seen || $name in $candidates} continue
                lappend candidates $name
            }
        }
        if {[llength $candidates] == 0} break
        set gone 0
        foreach name $candidates {
            lappend seen $name
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} continue
            set in [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            set out [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
            set slack [eco_pin_value $out slack_min]
            set delay 0.0
            foreach edge {rise fall} {
                set a [eco_pin_value $in arrival_min_$edge]
                set b [eco_pin_value $out arrival_min_$edge]
                if {$a ne "" && $b ne ""} { set delay [expr {max($delay, $b - $a)}] }
            }
            set setup [eco_pin_value $out slack_max]
            if {$slack eq "" || $setup eq ""} {
                lappend lines "$name: no slack through it, kept"
                incr kept
                continue
            }
            set line [format "%s (%s): setup %.3f ns, hold %.3f ns, own delay %.3f ns" $name \
                [get_property $cell ref_name] $setup $slack $delay]
            if {$slack - $delay >= $hold_margin + $reserve} {
                remove_buffers $name
                lappend lines "$line: removed"
                incr removed
                incr gone
                sta::find_timing
            } else {
                lappend lines "$line: kept"
                incr kept
            }
        }
        if {$gone == 0} break
    }
    lappend lines "removed $removed, kept $kept"
    return $lines
}
