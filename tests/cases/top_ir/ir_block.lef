VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ir_block
  FOREIGN ir_block 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.433 20.52 2.721 ;
        RECT  1.08 7.833 20.52 8.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.049 20.52 2.337 ;
        RECT  1.08 7.449 20.52 7.737 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M2 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M3 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M4 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M5 ;
     RECT  0 0 21.6 10.8 ;
    LAYER M6 ;
     RECT  0 0 21.6 10.8 ;
  END
END ir_block

END LIBRARY
