# Clock insertion, skew and crossing balance of the routed layout in one mode

source [file join [file dirname [info script]] clock_common.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set crossing_limit 0.5

set failures {}
proc fail {text} {
    lappend ::failures $text
}

set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
read_layout

# A bad input of the check's own tests may change the design before timing.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "design changed by $::env(CHECK_EDIT) before timing"
    source $::env(CHECK_EDIT)
}
sta::find_timing

# The figures below are still reported with bare clock nets, for the diagnosis.
set bare_clock_nets [bare_clock_nets]
if {[llength $bare_clock_nets] > 0} {
    fail "[llength $bare_clock_nets] clock nets have no parasitics, such as the one driven by [lindex $bare_clock_nets 0]"
}

# The transition at a register's clock pin that launches its output: rise for most cells,
# fall for a negative-edge flop or a latch that opens on a low clock.
proc active_transition {pin} {
    set vertex [lindex [$pin vertices] 0]
    set transition ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    if {$transition eq ""} {
        set transition rise
    }
    return [string map {^ rise v fall} $transition]
}

# An SRAM takes its inputs on the rising edge and launches its outputs on the falling one, so its
# clock pins count at the later of the two.
proc sink_latency {pin clock} {
    set transitions [list [active_transition $pin]]
    if {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
        set transitions {rise fall}
    }
    set time ""
    foreach transition $transitions {
        set edge_time [pin_latency $pin $clock $transition]
        if {$edge_time eq ""} {
            fail "no $transition arrival of $clock at [get_full_name $pin]"
            return ""
        }
        if {$time eq "" || $edge_time > $time} {
            set time $edge_time
        }
    }
    return $time
}

# Regional gate above a clock pin: walk back through buffers, inverters and the finer gates
# of synthesis until a regional gate or the clock port is met.
array set region_of_net {}
array set region_of_cell {}
dict for {gate cells} [regional_gates] {
    foreach cell $cells {
        set region_of_cell([get_full_name $cell]) [string range $gate 5 end]
    }
}
if {[array size region_of_cell] == 0} {
    fail "the layout has no regional clock gate"
}
proc region_of {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return "unconnected"
    }
    set key [get_full_name $net]
    if {[info exists ::region_of_net($key)]} {
        return $::region_of_net($key)
    }
    set region "trunk"
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[info exists ::region_of_cell([get_full_name $cell])]} {
            set region $::region_of_cell([get_full_name $cell])
            break
        }
        set clock_in [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name == CLK"]
        if {$clock_in eq ""} {
            set clock_in [get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
        if {[llength $clock_in] == 1} {
            set region [region_of [lindex $clock_in 0]]
        } else {
            set region "logic ($master)"
        }
    }
    set ::region_of_net($key) $region
    return $region
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# adc_clk sinks
set sinks [all_registers -clock adc_clk -clock_pins]
if {[llength $sinks] == 0} {
    puts "FAIL: adc_clk reaches no register"
    exit 1
}
set latest ""
set earliest ""
set sram_pins 0
set sram_rows {}
array set region_count {}
foreach pin $sinks {
    set time [sink_latency $pin adc_clk]
    if {$time eq ""} continue
    set name [get_full_name $pin]
    set latency($name) $time
    if {$latest eq "" || $time > $latency($latest)} {
        set latest $name
    }
    if {$earliest eq "" || $time < $latency($earliest)} {
        set earliest $name
    }
    set region [region_of $pin]
    if {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
        incr sram_pins
        lappend sram_rows [list $name $region $time]
    }
    if {![info exists region_count($region)]} {
        set region_count($region) 0
        set region_min($region) $time
        set region_max($region) $time
    }
    incr region_count($region)
    set region_min($region) [expr {min($region_min($region), $time)}]
    set region_max($region) [expr {max($region_max($region), $time)}]
}
if {$latest eq ""} {
    puts "FAIL: no adc_clk sink has an arrival"
    exit 1
}
set insertion $latency($latest)
set skew [expr {$insertion - $latency($earliest)}]

set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
set expected_sram_pins [expr {2 * [llength $srams]}]

# The enable flop of each regional gate drives its GATE pin, through buffers where repair put
# them, and is an ungated sink of the trunk. A gate's clones share its flop.
proc enable_flop_of {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [$driver instance]
        if {[regexp {__(clk)?(buf|inv)_\d+$} [get_property $cell ref_name]]} {
            set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[llength $input] == 1} { return [enable_flop_of [lindex $input 0]] }
            return ""
        }
        return $cell
    }
    return ""
}
set enable_times {}
foreach cell [array names region_of_cell] {
    set flop [enable_flop_of [get_pins $cell/GATE]]
    if {$flop eq ""} continue
    set clock_pin [clock_pin_of $flop]
    if {$clock_pin ne "" && [info exists latency([get_full_name $clock_pin])]} {
        lappend enable_times $latency([get_full_name $clock_pin])
    }
}
if {[llength $enable_times] != [array size region_of_cell]} {
    fail "[llength $enable_times] of [array size region_of_cell] regional gates have an adc_clk enable flop"
}

set lines {}
lappend lines "Generated by scripts/clock_report.tcl (make check-clocks), not to be edited"
lappend lines "layout $::env(CHECK_DEF)"
lappend lines "parasitics $::env(CHECK_SPEF), libraries [lmap lib $::env(CHECK_LIBS) {file tail $lib}]"
lappend lines "mode $mode, constraints $::env(CHECK_SDC)"
lappend lines "arrivals midway between early and late, from the source edge at the clock pin"
lappend lines "SRAM clock pins at the later of their rising (inputs) and falling (outputs) edges"
lappend lines "adc_clk sinks at the slow corner: [llength $sinks], of them $sram_pins SRAM clock pins"
lappend lines [format "insertion %.3f ns at %s (limit %.1f)" $insertion $latest $insertion_limit]
lappend lines [format "earliest  %.3f ns at %s" $latency($earliest) $earliest]
lappend lines [format "skew      %.3f ns (limit %.1f)" $skew $skew_limit]
lappend lines ""
lappend lines [format "%-14s %7s %9s %9s" region sinks "min ns" "max ns"]
foreach region [lsort [array names region_count]] {
    lappend lines [format "%-14s %7d %9.3f %9.3f" $region $region_count($region) $region_min($region) $region_max($region)]
}
if {[llength $enable_times] > 0} {
    lappend lines [format "%-14s %7d %9.3f %9.3f" "gate enables" [llength $enable_times] \
        [tcl::mathfunc::min {*}$enable_times] [tcl::mathfunc::max {*}$enable_times]]
    lappend lines "(the enable flops are trunk sinks too)"
}
lappend lines ""
lappend lines [format "%-36s %-8s %9s %9s" "SRAM clock pin" region "at ns" "to latest"]
foreach row [lsort -dictionary -index 0 $sram_rows] {
    lassign $row name region time
    lappend lines [format "%-36s %-8s %9.3f %+9.3f" $name $region $time [expr {$time - $insertion}]]
}
if {$insertion > $insertion_limit} {
    fail [format "adc_clk insertion %.3f ns is over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    fail [format "adc_clk skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
if {$sram_pins != $expected_sram_pins || $expected_sram_pins == 0} {
    fail "$sram_pins SRAM clock pins are adc_clk sinks, against $expected_sram_pins on [llength $srams] macros"
}
set gate_names [lsort -unique [lmap {cell region} [array get region_of_cell] {set region}]]
foreach gate $gate_names {
    if {![info exists region_count($gate)]} {
        fail "no adc_clk sink lies behind u_cg_$gate"
    }
}
foreach region [array names region_count] {
    if {$region ni [concat trunk $gate_names]} {
        fail "$region_count($region) adc_clk sinks lie behind $region, not a clock tree"
    }
}

# cfg_clk at the crossing registers
# A cfg_clk register crosses when a timing path joins it to an adc_clk register in either direction.
# Its partners are the adc_clk registers at the other ends of those paths, and each pair is compared.
set adc_clock [get_clocks adc_clk]
set worst_pair ""
set worst_gap 0.0
set crossing_count 0
set crossing_over 0
set cfg_cells [all_registers -clock cfg_clk -cells]
if {[llength $cfg_cells] == 0} {
    fail "cfg_clk reaches no register"
}
# A lockup latch of a scan chain carries data only in shift mode: its output reaches only scan
# inputs of flops and the scan ports, through buffers and inverters at most. Antenna diodes on
# those nets load them but carry nothing.
proc feeds_scan_only {net} {
    if {$net eq "NULL" || $net eq ""} {
        return 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "SCD"} continue
        set cell [$load instance]
        if {[string match "*__diode_*" [get_property $cell ref_name]]} continue
        if {![regexp {__(clk)?(buf|inv)\w*_\d+$} [get_property $cell ref_name]]} {
            return 0
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {![feeds_scan_only [$out net]]} {
                return 0
            }
        }
    }
    return 1
}

proc is_lockup {cell} {
    if {![string match "*__dlx*" [get_property $cell ref_name]]} {
        return 0
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {![feeds_scan_only [$out net]]} {
            return 0
        }
    }
    return 1
}
foreach cell $cfg_cells {
    if {[is_lockup $cell]} continue
    set partners {}
    foreach path_end [find_timing_paths -from $cell -to $adc_clock -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay]} continue
        set pin [[$path_end target_clk_path] pin]
        if {![is_lockup [$pin instance]]} {
            lappend partners $pin
        }
    }
    foreach data_pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $data_pin is_register_clock]} continue
        if {[llength [find_timing_paths -from $adc_clock -to $data_pin -group_path_count 1]] == 0} continue
        foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
            if {[info exists latency([get_full_name $start])] && ![is_lockup [$start instance]]} {
                lappend partners $start
            }
        }
    }
    if {[llength $partners] == 0} continue
    incr crossing_count
    set cfg_time [sink_latency [clock_pin_of $cell] cfg_clk]
    if {$cfg_time eq ""} continue
    set over 0
    foreach adc_pin $partners {
        set adc_name [get_full_name $adc_pin]
        if {![info exists latency($adc_name)]} {
            set latency($adc_name) [sink_latency $adc_pin adc_clk]
            if {$latency($adc_name) eq ""} continue
        }
        set gap [expr {$cfg_time - $latency($adc_name)}]
        if {abs($gap) > $crossing_limit} {
            set over 1
        }
        if {$worst_pair eq "" || abs($gap) > abs($worst_gap)} {
            set worst_gap $gap
            set worst_pair [list [get_full_name $cell] $cfg_time [get_full_name [$adc_pin instance]] $latency($adc_name)]
        }
    }
    incr crossing_over $over
}
lappend lines ""
if {$crossing_count == 0} {
    fail "no timing path joins a cfg_clk register to an adc_clk register"
} else {
    lassign $worst_pair cfg_name cfg_time adc_name adc_time
    lappend lines "cfg_clk crossing registers: $crossing_count, of them $crossing_over off adc_clk by more than $crossing_limit ns"
    lappend lines [format "worst pair %s at %.3f ns, %s at %.3f ns: %+.3f ns (limit %.1f)" \
        $cfg_name $cfg_time $adc_name $adc_time $worst_gap $crossing_limit]
    if {abs($worst_gap) > $crossing_limit} {
        fail [format "cfg_clk arrives %+.3f ns from adc_clk at %s" $worst_gap $cfg_name]
    }
}

# verdict
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL: $failure ($mode mode)"
}
if {[llength $failures] == 0} {
    lappend lines "PASS: clock report, $mode mode"
}
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    puts $out $report
    close $out
}
exit [expr {[llength $failures] > 0}]
