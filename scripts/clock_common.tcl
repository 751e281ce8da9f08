# Routed layout with extracted parasitics, and clock arrivals on it, for the clock and gate reports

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

proc read_layout {} {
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
}

# Clock nets without parasitics, named by their drivers
# Such a net would look fast. A dummy load of the tree drives a net with no load, which no
# extraction annotates, so those are left out.
proc bare_clock_nets {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {[llength $loads] > 0} {
            lappend bare $name
        }
    }
    return $bare
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Latency of one transition at a pin from the named clock's source edge, midway between its early
# and late arrivals. The SDC's derates spread those two by 5% each way, so the midpoint is the
# tree's own delay at the corner, which is what the insertion, skew and plan limits are about.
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

# Regional clock gates: the kit's gate cell inside each top-level u_cg_* instance
proc regional_gates {} {
    set gates {}
    foreach cell [get_cells -quiet -filter "ref_name =~ *dlclkp*" u_cg_*] {
        if {[regexp {^(u_cg_[a-z_]+)\.} [get_full_name $cell] -> gate]} {
            dict lappend gates $gate $cell
        }
    }
    return $gates
}

# The adc_clk trunk plan of the flow, read in an interpreter of its own so that it cannot change
# this session. Its list trunk_plan holds five fields a gate: core width share, band offset in um,
# region latency, and the target arrival at the gate's output, where the region's tree starts.
proc read_plan {plan_file} {
    set plan [interp create -safe]
    if {[catch {$plan invokehidden source $plan_file} message] || ![$plan eval {info exists trunk_plan}]} {
        puts "FAIL: the trunk plan $plan_file gives no trunk_plan"
        exit 1
    }
    set plan_list [$plan eval {set trunk_plan}]
    set insertion [expr {[$plan eval {info exists trunk_insertion}] ? [$plan eval {set trunk_insertion}] : ""}]
    interp delete $plan
    if {[llength $plan_list] == 0 || [llength $plan_list] % 5 != 0} {
        puts "FAIL: the trunk plan's list does not hold five fields a gate"
        exit 1
    }
    set gates {}
    foreach {gate share offset latency target} $plan_list {
        foreach value [list $share $offset $latency $target] {
            if {![string is double -strict $value]} {
                puts "FAIL: the trunk plan gives $gate a field that is not a number: $value"
                exit 1
            }
        }
        dict set gates $gate [dict create share $share offset $offset latency $latency target $target]
    }
    return [list $insertion $gates]
}
