# Share of storage registers whose clock passes a clock-gate cell

set share_limit 85.0

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

# design
# OpenROAD reads a netlist only over a technology, the timer alone without one.
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}
foreach lib [need CHECK_LIBS] {
    read_liberty $lib
}
read_verilog [need CHECK_NETLIST]
link_design [need CHECK_TOP]

proc is_clock_gate {master} {
    return [regexp {__s?dlclkp_\d+$} $master]
}

# Cells that pass a clock unchanged apart from its sense
proc is_clock_buffer {master} {
    return [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$} $master]
}

# Walk back from a clock pin through buffers and inverters. A clock-gate cell gives "gated";
# the clock port, a constant or any other cell ends the walk as "free".
array set state_of_net {}
proc clock_state {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return "free"
    }
    set key [get_full_name $net]
    if {[info exists ::state_of_net($key)]} {
        return $::state_of_net($key)
    }
    set state "free"
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[is_clock_gate $master]} {
            set state "gated"
        } elseif {[is_clock_buffer $master]} {
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set state [clock_state [lindex $inputs 0]]
            }
        }
    }
    set ::state_of_net($key) $state
    return $state
}

# A lockup latch of a scan chain holds no state of the design: its output reaches only scan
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

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# count
set flops [all_registers -edge_triggered -cells]
set latches [all_registers -level_sensitive -cells]
set total 0
set gated 0
set lockups 0
set stored_latches 0
array set free_by_group {}
foreach cell [concat $flops $latches] {
    set master [get_property $cell ref_name]
    if {[is_clock_gate $master] || ![string match "sky130_fd_sc_*" $master]} continue
    if {$cell in $latches} {
        if {[is_lockup $cell]} {
            incr lockups
            continue
        }
        incr stored_latches
    }
    set pin [clock_pin $cell]
    if {$pin eq ""} {
        puts "FAIL: register [get_full_name $cell] ($master) has no clock pin"
        exit 1
    }
    incr total
    if {[clock_state $pin] eq "gated"} {
        incr gated
    } else {
        set group [lindex [split [string trimleft [get_full_name $cell] "\\"] "./\[\$"] 0]
        if {![info exists free_by_group($group)]} {
            set free_by_group($group) 0
        }
        incr free_by_group($group)
    }
}

set lines {}
if {$total == 0} {
    puts "FAIL: the netlist holds no register"
    exit 1
}
set share [expr {100.0 * $gated / $total}]
lappend lines "netlist [need CHECK_NETLIST]"
lappend lines "registers $total (latches among them $stored_latches, lockup latches left out $lockups)"
lappend lines [format "behind a clock gate %d, free %d" $gated [expr {$total - $gated}]]
lappend lines [format "gating share %.1f%% (limit %.0f%%)" $share $share_limit]
lappend lines ""
lappend lines "free registers by name"
set groups {}
foreach group [array names free_by_group] {
    lappend groups [list $group $free_by_group($group)]
}
foreach item [lrange [lsort -integer -decreasing -index 1 $groups] 0 14] {
    lappend lines [format "  %-32s %6d" {*}$item]
}
lappend lines ""
if {$share < $share_limit} {
    lappend lines [format "FAIL: gating share %.1f%% is under %.0f%%" $share $share_limit]
} else {
    lappend lines [format "PASS: gating share %.1f%%" $share]
}
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    puts $out $report
    close $out
}
exit [expr {$share < $share_limit}]
