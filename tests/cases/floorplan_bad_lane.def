VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gdec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133758 86940 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2457 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_arith.u_ctx_ram.u_macro fakeram_256x128 + FIXED ( 540 2160 ) FN ;
- u_occ.u_atlas_ram.u_macro fakeram_256x128 + FIXED ( 40000 2160 ) N ;
- u_queue.u_queue0_ram.u_macro fakeram_256x128 + FIXED ( 60000 2160 ) N ;
- u_queue.u_queue1_ram.u_macro fakeram_256x128 + FIXED ( 90000 2160 ) FN ;
- u_ctxunit.u_planar_ram.u_macro fakeram_256x64 + FIXED ( 20000 20000 ) N ;
- u_ctxunit.u_angular_ram.u_macro fakeram7_128x64 + FIXED ( 112000 40000 ) E ;
- scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 540 ) N ;
- buffer BUFx2_ASAP7_75t_R + PLACED ( 70000 540 ) N ;
END COMPONENTS
PINS 3 ;
- slice_valid + NET slice_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100012 86898 ) N ;
- point_valid + NET point_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10012 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M9 ( -12 -42 ) ( 12 42 ) + PLACED ( 66012 42 ) N ;
END PINS
NETS 3 ;
- slice_valid ( PIN slice_valid ) ( buffer A ) ;
- point_valid ( PIN point_valid ) ( buffer Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
