# Test input of scripts/check_abstract.py, written by hand
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO stilt_acq
  FOREIGN stilt_acq 0 0 ;
  CLASS BLOCK ;
  SIZE 4014.24 BY 2007.18 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 9.6 1963.36 4004.64 1967.36 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 3000.0 0.0 3000.2 0.5 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER Metal2 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER Metal3 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER Metal4 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER Metal5 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER TopMetal1 ;
      RECT 0 0 4014.24 2007.18 ;
    LAYER TopMetal2 ;
      RECT 0 0 4014.24 2007.18 ;
  END
END stilt_acq
END LIBRARY
