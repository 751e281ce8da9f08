# Bad input: a copy of a timing model whose clock-to-output arcs at irq are 0.2 ns later.
# Usage: tclsh timing_model_late_irq.tcl MODEL.lib COPY.lib

lassign $argv source target
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# Every value of a cell_rise or cell_fall table inside pin("irq") grows by 0.2.
set in_pin 0
set in_table 0
set changed 0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("?irq"?\)} $line]} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^\s*(pin|bus)\(} $line]} {
        set in_pin 0
    }
    if {$in_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
        set in_table 0
    }
    if {$in_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ","] {format %.5f [expr {$value + 0.2}]}] ","]
        set line $head$numbers$tail
        incr changed
    }
    lappend out $line
}
if {$changed == 0} {
    puts stderr "no cell_rise or cell_fall table found at irq in $source"
    exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "irq clock-to-output made 0.2 ns later in $changed table rows of $target"
