# Pin access of the capture buffers in one orientation of u_capture_0, on the nets of the two buffers alone

source [file join [file dirname [info script]] capture_common.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count [need CHECK_THREADS]

set orient [need CAPTURE_ORIENT]
if {$orient ni {R270 MXR90}} {
    puts "FAIL: orientation $orient is not one of R270 and MXR90"
    exit 1
}
set out [need CHECK_OUT]
file mkdir $out
set captures [read_capture_layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_0 [lindex $captures 0]

# turn u_capture_0 in its own box
set box [$capture_0 getBBox]
set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
$capture_0 setPlacementStatus PLACED
$capture_0 setOrient $orient
$capture_0 setLocation [lindex $before 0] [lindex $before 1]
$capture_0 setPlacementStatus FIRM
set box [$capture_0 getBBox]
set after [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {$after ne $before} {
    puts "FAIL: u_capture_0 moved from {$before} to {$after} when turned to $orient"
    exit 1
}

# nets of the two buffers
foreach inst $captures {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set kept([$net getName]) $net
    }
}
if {[array size kept] == 0} {
    puts "FAIL: no signal net reaches the capture buffers"
    exit 1
}

# By default the other nets are taken out, so that only the capture nets are routed. Their cells
# stay, with their pin shapes as obstructions. The scope "all" routes every net, for the
# congestion that the rest of the design puts around the buffers.
set scope [expr {[info exists ::env(CAPTURE_SCOPE)] ? $::env(CAPTURE_SCOPE) : "capture"}]
if {$scope ni {capture all}} {
    puts "FAIL: scope $scope is not capture or all"
    exit 1
}
set removed 0
if {$scope eq "capture"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[info exists kept([$net getName])]} continue
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "capture access: [array size kept] capture nets kept, $removed other nets removed"

# legalize
detailed_placement
check_placement

# route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -critical_nets_percentage 0 -guide_file $out/capture_access_${orient}_$scope.guide
set drc_report $out/capture_access_${orient}_${scope}_drc.rpt
file delete $drc_report
route_without_timing $drc_report

# violations
if {![file exists $drc_report]} {
    puts "FAIL: the router wrote no violation report $drc_report"
    exit 1
}
# A violation counts against the capture nets when one of its sources is a capture net.
set violations 0
set capture_violations 0
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [info exists kept($name)]} {
                incr capture_violations
                break
            }
        }
    }
}
close $stream

# A pin counts as reached when a wire or via shape of its net on the pin's layer overlaps it.
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# A port-1 output has no load, so its net has one terminal and nothing to route.
set to_route 0
set routed 0
set length 0
set pins 0
set unreached {}
foreach name [lsort [array names kept]] {
    set net $kept($name)
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr to_route
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set length [expr {$length + [$wire getLength]}]
        foreach_wire_shape shape $wire {
            lappend shapes [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $captures} continue
        incr pins
        set reached 0
        foreach pin_shape [pin_shapes $iterm] {
            lassign $pin_shape layer pin_x0 pin_y0 pin_x1 pin_y1
            foreach item $shapes {
                lassign $item layers x0 y0 x1 y1
                if {$layer ni $layers} continue
                if {$x0 <= $pin_x1 && $x1 >= $pin_x0 && $y0 <= $pin_y1 && $y1 >= $pin_y0} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set report $out/capture_access_${orient}_$scope.rpt
set summary [format "orientation %s scope %s nets %d to_route %d routed %d pins %d unreached %d violations %d on_capture_nets %d length_um %.1f" \
    $orient $scope [array size kept] $to_route $routed $pins [llength $unreached] $violations $capture_violations \
    [expr {double($length) / $dbu}]]
set stream [open $report w]
puts $stream $summary
foreach pin $unreached {
    puts $stream "unreached $pin"
}
close $stream
write_def $out/capture_access_${orient}_$scope.def

puts "capture access: $summary"
if {$scope eq "capture" && $orient eq $capture_orient && ($routed < $to_route || [llength $unreached] > 0 || $violations > 0)} {
    puts "FAIL: the capture buffers as built ($orient) do not route cleanly, see $report"
    exit 1
}
