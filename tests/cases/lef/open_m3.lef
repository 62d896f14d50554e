# A block abstract written before routing: M3 holds no shape yet, so it has no cover.
# check_lef_cover.py must fail on it with M3 open.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ite_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.1 1.1 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 10.0 20.0 ;
    LAYER M2 ;
      RECT 0 0 10.0 20.0 ;
    LAYER M4 ;
      RECT 0.2 0 10.0 20.0 ;
      RECT 0 0 10.0 20.0 ;
    LAYER M5 ;
      RECT 0 0 10.0 20.0 ;
    LAYER M6 ;
      RECT 0 0 10.0 20.0 ;
  END
END ite_slice
END LIBRARY
