# Scan chains of a netlist, traced from each scan_out back to its scan_in

set chain_count 8

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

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

proc is_buffer {master} {
    return [regexp {__(clk)?buf_\d+$|__bufbuf_\d+$|__(clkdlybuf|dlygate|dlymetal)\w*_\d+$} $master]
}

proc is_inverter {master} {
    return [regexp {__(clk)?inv(lp)?_\d+$|__bufinv_\d+$} $master]
}

# Drivers of a net as {pin object} or {port name}
proc driver_of {net} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [list pin $pin]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend drivers [list port [get_full_name $port]]
    }
    return $drivers
}

proc input_pin {cell name} {
    set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex $pins 0]
}

# Sense of the test clock at a clock pin: 0 where a rising edge of the clock port arrives as a
# rising edge, 1 where it arrives inverted. Clock gates and buffers keep the sense.
array set sense_of_net {}
proc clock_sense {pin} {
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} {
        error "clock pin [get_full_name $pin] is unconnected"
    }
    set key [get_full_name $net]
    if {[info exists ::sense_of_net($key)]} {
        return $::sense_of_net($key)
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
        error "clock net $key has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
        if {$driver ni {adc_clk cfg_clk ts_clk}} {
            error "clock net $key comes from port $driver"
        }
        set sense 0
    } else {
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[regexp {__s?dlclkp_\d+$} $master]} {
            set sense [clock_sense [input_pin $cell CLK]]
        } elseif {[is_buffer $master]} {
            set sense [clock_sense [input_pin $cell A]]
        } elseif {[is_inverter $master]} {
            set sense [expr {![clock_sense [input_pin $cell A]]}]
        } else {
            error "clock net $key comes from [get_full_name $cell] ($master)"
        }
    }
    set ::sense_of_net($key) $sense
    return $sense
}

# The edge of the test clock at which a scan cell takes its scan input: rise or fall for a flop,
# and for a latch the edge that opens it.
proc scan_edge {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name ni {CLK CLK_N GATE GATE_N}} continue
        set sense [clock_sense $pin]
        if {$name in {CLK_N GATE_N}} {
            set sense [expr {!$sense}]
        }
        return [expr {$sense ? "fall" : "rise"}]
    }
    error "[get_full_name $cell] has no clock pin"
}

# Walk back from one scan_out to the scan_in that feeds it. Buffers pass the data, inverters and
# Q_N outputs flip it, a scan flop passes on through its SCD pin and a lockup latch through its
# D pin. Anything else breaks the chain. The cells come back in shift order, each as {kind edge}.
proc trace {index} {
    set port [sta::find_pin "scan_out\[$index\]"]
    if {$port eq "NULL" || $port eq ""} {
        return [list error "no port scan_out\[$index\]"]
    }
    set net [[$port term] net]
    set cells {}
    set inverted 0
    array set seen {}
    while {1} {
        if {$net eq "" || $net eq "NULL"} {
            return [list error "an unconnected pin after [llength $cells] cells"]
        }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            return [list error "net [get_full_name $net] has [llength $drivers] drivers after [llength $cells] cells"]
        }
        lassign [lindex $drivers 0] kind driver
        if {$kind eq "port"} {
            if {![regexp {^scan_in\[(\d+)\]$} $driver -> source]} {
                return [list error "reaches port $driver after [llength $cells] cells"]
            }
            return [list ok [lreverse $cells] $inverted $source]
        }
        set cell [$driver instance]
        set cell_name [get_full_name $cell]
        if {[info exists seen($cell_name)]} {
            return [list error "loops at $cell_name"]
        }
        set seen($cell_name) 1
        set master [get_property $cell ref_name]
        if {[get_property $driver lib_pin_name] eq "Q_N"} {
            set inverted [expr {!$inverted}]
        }
        if {[regexp {__s(e)?df\w*_\d+$} $master]} {
            if {[catch {scan_edge $cell} edge]} {
                return [list error $edge]
            }
            lappend cells [list flop $edge]
            set next [input_pin $cell SCD]
        } elseif {[regexp {__dlx\w*_\d+$} $master]} {
            if {[catch {scan_edge $cell} edge]} {
                return [list error $edge]
            }
            lappend cells [list latch $edge]
            set next [input_pin $cell D]
        } elseif {[is_buffer $master]} {
            set next [input_pin $cell A]
        } elseif {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
            set next [input_pin $cell A]
        } else {
            return [list error "$cell_name ($master) drives the chain after [llength $cells] cells"]
        }
        if {$next eq ""} {
            return [list error "$cell_name ($master) has no scan input"]
        }
        set net [$next net]
    }
}

# Shift cycles from scan_in to scan_out. Time counts in test clock periods from a rising edge:
# scan_in changes a quarter period after it, a flop takes its input at the next edge of its own
# kind, and a latch passes it at once while open (the half period after its opening edge) or at
# its next opening. scan_out is sampled a quarter period after each rising edge.
proc shift_cycles {cells} {
    set time 0.25
    foreach cell $cells {
        lassign $cell kind edge
        set phase [expr {$edge eq "rise" ? 0.0 : 0.5}]
        set since [expr {$time - $phase - floor($time - $phase)}]
        if {$kind eq "latch" && $since < 0.5} continue
        set time [expr {floor($time - $phase) + 1 + $phase}]
    }
    return [expr {int(ceil($time - 0.25))}]
}

set lines {}
set lengths {}
set flop_counts {}
set inversions {}
set sources {}
set broken 0
set traced 1
lappend lines "netlist [need CHECK_NETLIST]"
lappend lines [format "%-6s %7s %7s %9s %8s %7s %9s" chain scan_in flops "on fall" latches cycles inverted]
for {set index 0} {$index < $chain_count} {incr index} {
    set result [trace $index]
    if {[lindex $result 0] ne "ok"} {
        lappend lines "chain $index is broken: [lindex $result 1]"
        incr broken
        set traced 0
        lappend flop_counts 0
        lappend lengths 0
        lappend inversions 0
        continue
    }
    lassign $result status cells inverted source
    set flops 0
    set falling 0
    foreach cell $cells {
        if {[lindex $cell 0] eq "flop"} {
            incr flops
            if {[lindex $cell 1] eq "fall"} {
                incr falling
            }
        }
    }
    set cycles [shift_cycles $cells]
    if {$flops == 0} {
        lappend lines "chain $index holds no flop"
        incr broken
    }
    lappend lines [format "%-6d %7d %7d %9d %8d %7d %9d" $index $source $flops $falling \
        [expr {[llength $cells] - $flops}] $cycles $inverted]
    lappend sources $source
    lappend flop_counts $flops
    lappend lengths $cycles
    lappend inversions $inverted
}

# A tester pairs scan_in[i] with scan_out[i]. Another pairing still shifts, so the testbench
# follows the netlist, but the check fails on it.
for {set index 0} {$index < [llength $sources]} {incr index} {
    set source [lindex $sources $index]
    if {$source != $index} {
        lappend lines "FAIL: scan_out\[$index\] is fed from scan_in\[$source\]"
        incr broken
    }
}
if {$traced && [llength [lsort -unique $sources]] != $chain_count} {
    lappend lines "FAIL: two chains start at one scan_in"
    incr broken
    set traced 0
}

# flops outside every chain
set scan_flops 0
foreach cell [get_cells -quiet -filter "ref_name =~ *__sdf*"] {
    incr scan_flops
}
foreach cell [get_cells -quiet -filter "ref_name =~ *__sedf*"] {
    incr scan_flops
}
set chained [tcl::mathop::+ {*}$flop_counts]
lappend lines "scan flops in the netlist $scan_flops, in the chains $chained"
if {$chained != $scan_flops} {
    lappend lines "FAIL: [expr {$scan_flops - $chained}] scan flops are in no chain"
    incr broken
}
set plain [llength [get_cells -quiet -filter "ref_name =~ *__df*"]]
set plain [expr {$plain + [llength [get_cells -quiet -filter "ref_name =~ *__edf*"]]}]
if {$plain > 0} {
    lappend lines "FAIL: $plain flops have no scan input"
    incr broken
}

# The testbench include is written only where every chain was traced to a scan_in of its own.
set include [need CHECK_CHAINS]
file delete $include
if {$traced} {
    file mkdir [file dirname $include]
    set out [open $include w]
    puts $out "// generated by scripts/scan_chains.tcl from [file tail [need CHECK_NETLIST]]"
    puts $out "localparam int CHAIN_INPUT \[$chain_count\] = '{[join $sources {, }]};"
    puts $out "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
    puts $out "localparam bit CHAIN_INVERTED \[$chain_count\] = '{[join $inversions {, }]};"
    close $out
}

if {$broken} {
    lappend lines "FAIL: scan chains"
} else {
    lappend lines "PASS: $chain_count chains traced"
}
set report [join $lines "\n"]
puts $report
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set out [open $::env(CHECK_REPORT) w]
    puts $out $report
    close $out
}
exit [expr {$broken > 0}]
