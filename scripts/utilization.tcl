# Utilization and outline of the routed layout

set utilization_target 48.0
set utilization_tolerance 1.0
set aspect_target 1.5
set aspect_tolerance 0.005

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach lef [need CHECK_LEFS] {
    read_lef $lef
}
read_def [need CHECK_DEF]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc area_um2 {box unit} {
    expr {double([$box dx]) * [$box dy] / $unit / $unit}
}

# Standard cells count with taps, antenna diodes, tree and repair buffers. Fill and decap
# are left out, and so are the macros, whose area leaves the core.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|\w*decap\w*)_\d+$} $name]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area_um2 $core $unit]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
set failures {}
if {$macros == 0 || $cells == 0 || $core_area <= $macro_area} {
    puts "FAIL: the layout holds $cells standard cells and $macros macros in a core of $core_area um2"
    exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set aspect [expr {$width / $height}]

set lines {}
lappend lines "layout [need CHECK_DEF]"
lappend lines [format "die %.2f x %.2f um, width over height %.4f (target %.1f within %.1f%%)" \
    $width $height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
lappend lines [format "core %.0f um2, %d macros %.0f um2" $core_area $macros $macro_area]
lappend lines [format "%d standard cells %.0f um2, fill and decap %.0f um2 left out" $cells $cell_area $fill_area]
lappend lines [format "utilization %.2f%% (target %.0f%% within %.1f points)" \
    $utilization $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "utilization %.2f%% is off %.0f%%" $utilization $utilization_target]
}
if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
    lappend failures [format "the outline is %.4f:1, not 3:2" $aspect]
}

lappend lines ""
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
if {[llength $failures] == 0} {
    lappend lines "PASS: utilization and outline"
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
