# Layout hooks: the flow's own procs on laypnr's commands, sourced through LAYOUT_HOOKS

# extraction rules
proc read_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# timer objects of database pins, nets and instances
proc timing_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

proc timing_net {net} {
    sta::db_net_to_sta $net
}

proc timing_instance {inst} {
    sta::db_inst_to_sta $inst
}

# library cells
proc is_clock_gate_cell {lib_cell} {
    get_property $lib_cell is_clock_gate
}

# clock trees
proc build_clock_trees {nets cells cluster_size skew slew} {
    clock_tree_synthesis -clk_nets $nets -max_skew $skew -max_slew $slew -sink_clustering_size $cluster_size \
        -buf_list $cells
}

# repair
# Without -case_ports the repair leaves the nets of ports under set_case_analysis as they are.
proc repair_design_with_held_ports {} {
    repair_design -case_ports
}

proc repair_setup_paths {margin scope} {
    switch -- $scope {
        all { repair_timing -setup -setup_margin $margin }
        failing { repair_timing -setup -setup_margin $margin -few_cells }
        default { error "setup repair: scope $scope is neither all nor failing" }
    }
}

# routing
proc route_without_timing {drc_report} {
    detailed_route -no_timing -skip_antennas -output_drc $drc_report -verbose 1
}

proc check_route_rules {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

proc count_wiring_faults {} {
    check_wiring
}

# Runs body once for each shape of a wire, with the shape in the named variable.
proc foreach_wire_shape {name wire body} {
    upvar 1 $name shape
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set code [catch {uplevel 1 $body} result options]
        switch -- $code {
            0 - 4 {}
            3 { break }
            default { return -options [dict incr options -level] $result }
        }
    }
}

# files written by the tool
# laypnr puts a generated-by line with its name and version at the head of each file it writes.
proc drop_tool_stamp {lines} {
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        return [lrange $lines 1 end]
    }
    return $lines
}
