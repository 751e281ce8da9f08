# Libraries and settings shared by every stage

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $threads

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE)

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# Wire values for estimates before routing
set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# Fail on constraints that name nothing
# Every object query of the SDC must find something, so a renamed port or register stops the flow.
# The SDC runs in the sta namespace, so both the command there and its global alias are wrapped.
proc strict_sdc {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::sta::$query ::sta::${query}_unchecked
        rename ::$query ::${query}_unchecked
        set body [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [uplevel 1 [list ::sta::QUERY_unchecked {*}$options -quiet [list $pattern]]]]} {
                        error "SDC: QUERY $pattern matches nothing"
                    }
                }
            }
            return [uplevel 1 [list ::sta::QUERY_unchecked {*}$args]]
        }]
        proc ::sta::$query {args} $body
        proc ::$query {args} $body
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::sta::$query {}
        rename ::$query {}
        rename ::sta::${query}_unchecked ::sta::$query
        rename ::${query}_unchecked ::$query
    }
    if {$failed} { error $message }
}

# Fail on endpoints without a constraint
proc check_constrained {report} {
    check_setup -verbose > $report
    set text [string trim [read [set channel [open $report]]]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "timing constraints leave gaps, see $report"
    }
}
