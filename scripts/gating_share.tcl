# Share of flops whose clock passes a clock-gate cell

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

# The regional gates and their clones stand in top-level instances u_cg_*. Every other gate cell is a fine one,
# from the RTL's own clock_gate instances or from synthesis.
proc gate_kind {cell} {
    if {[regexp {^u_cg_[a-z_]+\.} [string trimleft [get_full_name $cell] "\\"]]} {
        return "regional"
    }
    return "fine"
}

# Cells that pass a clock unchanged apart from its sense
proc is_clock_buffer {master} {
    return [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)\w*_\d+$} $master]
}

# Walk back from a clock pin through buffers and inverters to the nearest clock-gate cell, which
# gives "regional" or "fine". The clock port, a constant or any other cell ends the walk as "free".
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
            set state [gate_kind $cell]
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

# Stages of the two-stage synchronizer wrapper (sync_bit), by its register names
proc is_synchronizer_stage {cell} {
    return [regexp {\.(first|second)_stage(\$\S*)?$} [string trimleft [get_full_name $cell] "\\"]]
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
# Every flop counts, the synchronizer stages among them. A latch that is no lockup latch would
# hold state of the design, so it counts as a flop does; lockup latches are left out.
set flops [all_registers -edge_triggered -cells]
set latches [all_registers -level_sensitive -cells]
set total 0
set flop_count 0
set lockups 0
set stored_latches 0
array set by_state {regional 0 fine 0 free 0}
array set sync_by_state {regional 0 fine 0 free 0}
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
    } else {
        incr flop_count
    }
    set pin [clock_pin $cell]
    if {$pin eq ""} {
        puts "FAIL: register [get_full_name $cell] ($master) has no clock pin"
        exit 1
    }
    incr total
    set state [clock_state $pin]
    incr by_state($state)
    if {[is_synchronizer_stage $cell]} {
        incr sync_by_state($state)
    }
    if {$state eq "free"} {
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
set gated [expr {$by_state(regional) + $by_state(fine)}]
set share [expr {100.0 * $gated / $total}]
set synchronizers [expr {$sync_by_state(regional) + $sync_by_state(fine) + $sync_by_state(free)}]
lappend lines "Generated by scripts/gating_share.tcl, not to be edited"
lappend lines "netlist [need CHECK_NETLIST]"
lappend lines "flops $flop_count, other latches $stored_latches (counted as flops), lockup latches $lockups (left out)"
lappend lines [format "behind a regional gate %d, behind a fine gate %d, free %d" \
    $by_state(regional) $by_state(fine) $by_state(free)]
lappend lines [format "synchronizer stages %d (among the flops): behind a gate %d, free %d" $synchronizers \
    [expr {$sync_by_state(regional) + $sync_by_state(fine)}] $sync_by_state(free)]
lappend lines [format "gating share %.1f%% (%d of %d, limit %.0f%%)" $share $gated $total $share_limit]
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
