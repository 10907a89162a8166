VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO handoff_block
  CLASS BLOCK ;
  FOREIGN handoff_block 0 0 ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.000 0.100 1.024 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.000 0.100 2.024 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.900 2.000 10 2.024 ;
    END
  END dout
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.000 0.100 3.024 ;
    END
  END scan_en
  OBS
    LAYER M1 ;
      RECT 0 0 10 5 ;
    LAYER M2 ;
      RECT 0 0 10 5 ;
    LAYER M3 ;
      RECT 0 0 10 5 ;
  END
END handoff_block
END LIBRARY
