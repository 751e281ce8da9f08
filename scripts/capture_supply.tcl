# Supply grid connection and via4 cuts on the capture buffers' supply bars, on the routed layout

source [file join [file dirname [info script]] capture_common.tcl]

set out [need CHECK_OUT]
file mkdir $out
set captures [read_capture_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grid connection
# A failed grid check is held until the cuts are counted, so that both are reported.
set grid_lines {}
set grid_failures 0
foreach net_name [list $power_net $ground_net] {
    if {[$block findNet $net_name] eq "NULL"} {
        puts "FAIL: supply net $net_name is missing"
        exit 1
    }
    if {[catch {check_power_grid -net $net_name -error_file $out/capture_supply_$net_name.rpt} message]} {
        lappend grid_lines "check_power_grid $net_name failed: $message"
        incr grid_failures
    } else {
        lappend grid_lines "check_power_grid $net_name passed"
    }
}

# via4 cuts of the supply nets, by location
set cuts {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ne "via4"} continue
                lappend cuts [list $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
}
if {[llength $cuts] == 0} {
    puts "FAIL: the supply nets have no via4 cuts"
    exit 1
}

# cuts inside each met4 bar of each buffer's supply pins
# A pin's two met4 bars are joined by its met3 bars inside the macro, so a pin with cuts on one bar
# is fed. The floorplan lays one strap over one bar of each pin, never over both.
set report $out/capture_supply.rpt
set stream [open $report w]
foreach line $grid_lines {
    puts $stream $line
}
set starved 0
foreach inst $captures {
    foreach pin {vccd1 vssd1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "FAIL: [$inst getName]/$pin is not connected"
            exit 1
        }
        set net_name [$net getName]
        set pin_cuts 0
        foreach shape [pin_shapes $iterm] {
            lassign $shape layer bar_x0 bar_y0 bar_x1 bar_y1
            if {$layer ne "met4"} continue
            set count 0
            foreach cut $cuts {
                lassign $cut cut_net x0 y0 x1 y1
                if {$cut_net ne $net_name} continue
                if {$x0 >= $bar_x0 && $x1 <= $bar_x1 && $y0 >= $bar_y0 && $y1 <= $bar_y1} {
                    incr count
                }
            }
            set line [format "%s %s %s bar x %.2f-%.2f y %.2f-%.2f via4_cuts %d" [$inst getName] [$inst getOrient] \
                $pin [expr {$bar_x0 / double($dbu)}] [expr {$bar_x1 / double($dbu)}] \
                [expr {$bar_y0 / double($dbu)}] [expr {$bar_y1 / double($dbu)}] $count]
            puts $stream $line
            incr pin_cuts $count
        }
        if {$pin_cuts == 0} { incr starved }
    }
}
close $stream

if {$starved > 0} {
    puts "FAIL: $starved supply pins of the capture buffers have no via4 cut"
}
if {$grid_failures > 0} {
    puts "FAIL: check_power_grid failed on $grid_failures supply nets, see $report"
}
if {$starved > 0 || $grid_failures > 0} {
    exit 1
}
