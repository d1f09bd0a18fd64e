VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO adelboden_fec
  CLASS BLOCK ;
  SIZE 205.2 BY 102.6 ;
  PIN clk_f
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  133.188 19.968 133.284 19.992 ;
    END
  END clk_f
  OBS
    LAYER M3 ;
     RECT  0 41.04 205.2 102.6 ;
     RECT  0 0 133.38 41.04 ;
     RECT  150.0 10.0 150.5 10.5 ;
  END
END adelboden_fec

END LIBRARY
