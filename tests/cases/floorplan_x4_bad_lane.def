VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 331182 207360 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 6113 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- g_lane\[0\].u_lane gdec_lane + FIXED ( 864 119340 ) FS ;
- g_lane\[1\].u_lane gdec_lane + FIXED ( 189216 119340 ) S ;
- g_lane\[2\].u_lane gdec_lane + FIXED ( 864 32400 ) N ;
- g_lane\[3\].u_lane gdec_lane + FIXED ( 189216 32400 ) N ;
- u_merger.u_buffer_lo_ram.u_macro fakeram_256x64 + FIXED ( 160000 540 ) N ;
- u_merger.u_buffer_hi_ram.u_macro fakeram_256x64 + FIXED ( 160000 42660 ) N ;
- u_distributor.filler TAPCELL_ASAP7_75t_R + PLACED ( 100000 10800 ) N ;
END COMPONENTS
END DESIGN
