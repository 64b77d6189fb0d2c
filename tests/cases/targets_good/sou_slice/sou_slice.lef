VERSION 5.8 ;
MACRO sou_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
END sou_slice
END LIBRARY
