VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102000 4000 ) ;
COMPONENTS 2 ;
    - u_drive INV + PLACED ( 1000 1000 ) N ;
    - u_load INV + PLACED ( 100000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - long ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 1500 2000 ) ( 100100 2000 )
      NEW M2 ( 1500 2000 ) V12
      NEW M2 ( 100100 2000 ) V12 ;
END NETS
END DESIGN
