# Reading the layout and placing pin shapes, for the capture buffer access and supply reports

source [file join [file dirname [info script]] .. flow settings.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc read_capture_layout {} {
    foreach lef [need CHECK_LEFS] {
        read_lef $lef
    }
    read_def [need CHECK_DEF]
    set block [ord::get_db_block]
    set captures {}
    foreach name {u_capture_0.u_sram u_capture_1.u_sram} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::capture_master} {
            puts "FAIL: $name is not a $::capture_master in [need CHECK_DEF]"
            exit 1
        }
        lappend captures $inst
    }
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        puts "layout changed by $::env(CHECK_EDIT)"
        source $::env(CHECK_EDIT)
    }
    return $captures
}

# A master box (u0 v0 u1 v1) as placed, from the instance's orientation and the lower-left corner
# of its box. The transform is written out because openroad's Tcl takes no odb::Rect in
# dbTransform apply.
proc placed_box {inst u0 v0 u1 v1} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    switch [$inst getOrient] {
        R0    { set box [list $u0 $v0 $u1 $v1] }
        R90   { set box [list [expr {$height - $v1}] $u0 [expr {$height - $v0}] $u1] }
        R180  { set box [list [expr {$width - $u1}] [expr {$height - $v1}] [expr {$width - $u0}] [expr {$height - $v0}]] }
        R270  { set box [list $v0 [expr {$width - $u1}] $v1 [expr {$width - $u0}]] }
        MY    { set box [list [expr {$width - $u1}] $v0 [expr {$width - $u0}] $v1] }
        MX    { set box [list $u0 [expr {$height - $v1}] $u1 [expr {$height - $v0}]] }
        MXR90 { set box [list $v0 $u0 $v1 $u1] }
        MYR90 { set box [list [expr {$height - $v1}] [expr {$width - $u1}] [expr {$height - $v0}] [expr {$width - $u0}]] }
    }
    lassign $box x0 y0 x1 y1
    set x [$origin xMin]
    set y [$origin yMin]
    return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Shapes of an instance pin as {layer x0 y0 x1 y1}. Their extent must match the pin's own box,
# which catches a wrong transform.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend shapes [concat [[$geometry getTechLayer] getName] \
                [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
        }
    }
    set box [$iterm getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set found [list [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]] \
        [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]]
    if {$found ne $extent} {
        puts "FAIL: shapes of [$inst getName]/[[$iterm getMTerm] getName] placed at {$found}, the pin box is {$extent}"
        exit 1
    }
    return $shapes
}
