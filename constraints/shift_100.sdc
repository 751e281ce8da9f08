# Borax-ADM 100 MHz speed grade, scan shift mode

set adc_clk_period 10.0
source [file join [file dirname [info script]] shift.sdc]
