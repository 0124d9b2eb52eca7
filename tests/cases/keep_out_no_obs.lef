VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO match_engine
  FOREIGN match_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.0 0 50.024 0.3 ;
    END
  END clk
END match_engine
END LIBRARY
