# Bad input: a square die, 1,000 by 1,000 um, whose core is nearly empty
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 986800 FS DO 2130 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
    - u_capture_0 sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 200000 300000 ) N ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - flop_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 10880 ) N ;
    - buffer_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 40480 10880 ) N ;
    - fill_0 sky130_fd_sc_hd__fill_8 + PLACED ( 60720 10880 ) N ;
END COMPONENTS
END DESIGN
