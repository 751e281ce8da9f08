# Bad input: every clock buffer and inverter below u_cg_demod, behind the finer gates too, is
# swapped for the weakest of its kind, which makes the demodulator bank's clock late. The clock
# report sources it after the layout is read.
set gate [get_cells -filter "ref_name =~ *sdlclkp*" *u_cg_demod*]
set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
set swapped 0
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            set master [get_property $cell ref_name]
            if {[regexp {^(.*__clk(buf|inv))_\d+$} $master -> family]} {
                replace_cell $cell ${family}_1
                incr swapped
            } elseif {![regexp {__(s?dlclkp|clkdlybuf\w*|buf|inv)_\d+$} $master]} {
                continue
            }
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $next
}
puts "clock buffers and inverters below u_cg_demod made weak: $swapped"
