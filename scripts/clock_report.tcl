# Clock insertion, skew, crossing balance and regional gate arrivals of the routed layout

set insertion_limit 3.5
set skew_limit 0.6
set crossing_limit 0.5
set gate_limit 0.3
set gate_names {demod post table capture host}

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            puts "FAIL: $name names $path, which cannot be read"
            exit 1
        }
    }
    return $::env($name)
}

# design
foreach lef [need CHECK_LEFS] {
    read_lef $lef
}
foreach lib [need CHECK_LIBS] {
    read_liberty $lib
}
read_def [need CHECK_DEF]

# The SDC's port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc [need CHECK_SDC]
set_propagated_clock [all_clocks]
read_spef [need CHECK_SPEF]
set plan_file [need CHECK_PLAN]

# A bad input of the check's own tests may change the design before timing.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "design changed by $::env(CHECK_EDIT) before timing"
    source $::env(CHECK_EDIT)
}
sta::find_timing

# A clock net without parasitics would look fast, so every driver of the clock network must be annotated.
# The figures below are still reported, for the diagnosis.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_nets {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
    # A dummy load of the tree drives a net with no load, which no extraction annotates.
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend bare_clock_nets $name
    }
}
if {[llength $bare_clock_nets] > 0} {
    fail "[llength $bare_clock_nets] clock nets have no parasitics, such as the one driven by [lindex $bare_clock_nets 0]"
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Latency of one transition at a pin from the named clock's source edge, midway between its early
# and late arrivals. The SDC's derates spread those two by 5% each way, so the midpoint is the
# tree's own delay at the corner, which is what the insertion and skew limits are about.
proc pin_latency {pin clock transition} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
            if {$name ne $clock} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            if {![dict exists $found $side] || [tcl::mathfunc::$side $time [dict get $found $side]] == $time} {
                dict set found $side $time
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return ""
    }
    return [ns [expr {([dict get $found min] + [dict get $found max]) / 2}]]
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

proc sink_latency {pin clock} {
    set time [pin_latency $pin $clock [active_transition $pin]]
    if {$time eq ""} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    return $time
}

# Regional gate above a clock pin: walk back through buffers, inverters and the finer gates
# of synthesis until a regional gate or the clock port is met.
array set region_of_net {}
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
        set name [get_full_name $cell]
        if {[regexp {u_cg_(demod|post|table|capture|host)\M} $name -> gate] && [string match "*dlclkp*" $master]} {
            set region $gate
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

# adc_clk sinks
set sinks [all_registers -clock adc_clk -clock_pins]
if {[llength $sinks] == 0} {
    puts "FAIL: adc_clk reaches no register"
    exit 1
}
set latest ""
set earliest ""
set sram_pins 0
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
    if {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
        incr sram_pins
    }
    set region [region_of $pin]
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

set lines {}
lappend lines "layout $::env(CHECK_DEF)"
lappend lines "parasitics $::env(CHECK_SPEF), libraries [lmap lib $::env(CHECK_LIBS) {file tail $lib}]"
lappend lines ""
lappend lines "arrivals midway between early and late, from the source edge at the clock pin"
lappend lines "adc_clk sinks at the slow corner: [llength $sinks], of them $sram_pins SRAM clock pins"
lappend lines [format "insertion %.3f ns at %s (limit %.1f)" $insertion $latest $insertion_limit]
lappend lines [format "earliest  %.3f ns at %s" $latency($earliest) $earliest]
lappend lines [format "skew      %.3f ns (limit %.1f)" $skew $skew_limit]
lappend lines ""
lappend lines [format "%-10s %7s %9s %9s" region sinks "min ns" "max ns"]
foreach region [lsort [array names region_count]] {
    lappend lines [format "%-10s %7d %9.3f %9.3f" $region $region_count($region) $region_min($region) $region_max($region)]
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
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}
# A lockup latch of a scan chain carries data only in shift mode: its output reaches only scan
# inputs of flops and the scan ports, through buffers and inverters at most.
proc feeds_scan_only {net} {
    if {$net eq "NULL" || $net eq ""} {
        return 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "SCD"} continue
        set cell [$load instance]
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

# regional gates against the trunk plan
# The plan is a Tcl file of the flow, read in an interpreter of its own so that it cannot change
# this session. Its list trunk_plan holds five fields a gate, the last being the target arrival at
# the gate's output, where the region's tree starts.
set plan [interp create -safe]
if {[catch {$plan invokehidden source $plan_file} message] || ![$plan eval {info exists trunk_plan}]} {
    puts "FAIL: the trunk plan $plan_file gives no trunk_plan"
    exit 1
}
set plan_list [$plan eval {set trunk_plan}]
interp delete $plan
if {[llength $plan_list] % 5 != 0} {
    puts "FAIL: the trunk plan's list does not hold five fields a gate"
    exit 1
}
set plan_target {}
foreach {gate share offset region_latency target} $plan_list {
    dict set plan_target $gate $target
}
lappend lines ""
lappend lines [format "%-14s %9s %9s %9s %9s" gate "CLK ns" "GCLK ns" "plan ns" "gap ns"]
foreach gate $gate_names {
    set cells [get_cells -quiet -filter "ref_name =~ *sdlclkp*" *u_cg_$gate*]
    if {[llength $cells] != 1} {
        fail "[llength $cells] clock-gate cells match u_cg_$gate"
        continue
    }
    set cell [lindex $cells 0]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    set at_clock [pin_latency $clock_pin adc_clk rise]
    set at_gated [pin_latency $gated_pin adc_clk rise]
    set target [expr {[dict exists $plan_target u_cg_$gate] ? [dict get $plan_target u_cg_$gate] : ""}]
    if {$at_clock eq "" || $at_gated eq ""} {
        fail "no arrival of adc_clk at u_cg_$gate"
        continue
    }
    if {![string is double -strict $target]} {
        fail "the trunk plan gives no arrival for u_cg_$gate"
        lappend lines [format "%-14s %9.3f %9.3f %9s %9s" u_cg_$gate $at_clock $at_gated - -]
        continue
    }
    set gap [expr {$at_gated - $target}]
    lappend lines [format "%-14s %9.3f %9.3f %9.3f %+9.3f" u_cg_$gate $at_clock $at_gated $target $gap]
    if {abs($gap) > $gate_limit} {
        fail [format "u_cg_$gate arrives %+.3f ns from its plan" $gap]
    }
}

# verdict
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
if {[llength $failures] == 0} {
    lappend lines "PASS: clock report"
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
