VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 80 BY 1 STEP 54 0 ;
TRACKS X 116 DO 66 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 39 STEP 80 LAYER Pad ;
TRACKS X 116 DO 66 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 39 STEP 80 LAYER M9 ;
TRACKS X 116 DO 66 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 39 STEP 80 LAYER M8 ;
TRACKS X 16 DO 84 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M7 ;
TRACKS X 60 DO 111 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M6 ;
TRACKS X 12 DO 113 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M5 ;
TRACKS X 45 DO 149 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M4 ;
TRACKS X 9 DO 150 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 90 STEP 36 LAYER M3 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 11 STEP 270 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 90 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 9 STEP 570 ;
GCELLGRID Y 0 DO 5 STEP 570 ;
COMPONENTS 3 ;
    - u_in INVx1_ASAP7_75t_R + PLACED ( 972 540 ) N ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2220 3198 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2508 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2988 3198 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE SIGNAL
      + ROUTED M4 ( 2169 3180 ) ( 2220 * )
      NEW M3 ( 2169 765 ) ( * 3180 )
      NEW M2 ( 2160 765 ) ( 2169 * )
      NEW M4 ( 2220 3180 ) VIA45
      NEW M3 ( 2169 3180 ) VIA34
      NEW M2 ( 2169 765 ) VIA23
      NEW M1 ( 2160 765 ) VIA12
      NEW M5 ( 2220 3180 ) ( * 3228 )
      NEW M5 ( 2220 3180 ) RECT ( -12 -24 12 0 )  ;
    - din ( PIN din ) ( u_in A ) + USE SIGNAL
      + ROUTED M4 ( 1017 60 ) ( 2508 * )
      NEW M3 ( 1017 60 ) ( * 585 )
      NEW M2 ( 999 585 ) ( 1017 * )
      NEW M4 ( 2508 60 ) VIA45
      NEW M3 ( 1017 60 ) VIA34
      NEW M2 ( 1017 585 ) VIA23
      NEW M1 ( 999 585 ) VIA12
      NEW M5 ( 2508 60 ) ( * 12 )
      NEW M5 ( 2508 60 ) RECT ( -12 0 12 24 )  ;
    - dout ( PIN dout ) ( u_out Y ) + USE SIGNAL
      + ROUTED M4 ( 2997 3180 ) RECT ( 8 -12 52 12 ) 
      NEW M4 ( 2988 3180 ) ( 2997 * )
      NEW M3 ( 2997 729 ) ( * 3180 )
      NEW M2 ( 2997 729 ) ( 3267 * )
      NEW M4 ( 2988 3180 ) VIA45
      NEW M3 ( 2997 3180 ) VIA34
      NEW M2 ( 2997 729 ) VIA23
      NEW M1 ( 3267 729 ) VIA12
      NEW M5 ( 2988 3180 ) ( * 3228 )
      NEW M5 ( 2988 3180 ) RECT ( -12 -24 12 0 )  ;
    - n1 ( u_reg D ) ( u_in Y ) + USE SIGNAL
      + ROUTED M2 ( 1107 657 ) ( 2295 * )
      NEW M1 ( 2295 657 ) VIA12
      NEW M1 ( 1107 657 ) VIA12 ;
    - n2 ( u_reg QN ) ( u_out A ) + USE SIGNAL
      + ROUTED M2 ( 3105 585 ) ( 3159 * )
      NEW M1 ( 3159 585 ) VIA12
      NEW M1 ( 3105 585 ) VIA12 ;
END NETS
END DESIGN
