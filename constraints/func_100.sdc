# Borax-ADM 100 MHz speed grade, functional mode

set adc_clk_period 10.0
source [file join [file dirname [info script]] func.sdc]
