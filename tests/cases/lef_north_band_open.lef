VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO afu
  FOREIGN afu 0 0 ;
  CLASS BLOCK ;
  SIZE 1878.24 BY 1345.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.26 0 939.46 1 ;
    END
  END clk
  PIN wi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.88 1 699.08 ;
    END
  END wi_valid
  OBS
    LAYER Metal1 ;
     RECT  0 0 1878.24 1338.75 ;
    LAYER Metal2 ;
     RECT  0 0 1878.24 1338.75 ;
    LAYER Metal3 ;
     RECT  0 0 1878.24 1338.75 ;
    LAYER Metal4 ;
     RECT  0 0 1878.24 1338.75 ;
    LAYER Metal5 ;
     RECT  0 0 1878.24 1338.75 ;
    LAYER TopMetal1 ;
     RECT  0 0 1878.24 1338.75 ;
  END
END afu
END LIBRARY
