VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO asc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 171.072 BY 162.000 ;
  SYMMETRY X Y ;
END asc_slice

END LIBRARY
