VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gdec
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 331.182 BY 207.36 ;
END gdec

END LIBRARY
