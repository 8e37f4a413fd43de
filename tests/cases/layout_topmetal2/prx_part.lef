VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO prx_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1041.6 BY 1084.86 ;
END prx_part
END LIBRARY
