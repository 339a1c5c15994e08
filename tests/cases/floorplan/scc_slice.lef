VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO scc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN scc_slice 0 0 ;
  SIZE 165.888 BY 110.700 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.992 0.000 20.016 0.480 ;
    END
  END clk
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.992 0.000 50.016 0.480 ;
    END
  END cmd_valid
  PIN cand_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.992 0.000 80.016 0.480 ;
    END
  END cand_valid
  PIN cand_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 109.992 0.000 110.016 0.480 ;
    END
  END cand_hit
  OBS
    LAYER M1 ;
      RECT 0.000 1.000 165.888 110.700 ;
    LAYER M2 ;
      RECT 0.000 1.000 165.888 110.700 ;
    LAYER M3 ;
      RECT 0.000 1.000 165.888 110.700 ;
    LAYER M4 ;
      RECT 0.000 1.000 165.888 110.700 ;
    LAYER M5 ;
      RECT 0.000 1.000 165.888 110.700 ;
  END
END scc_slice
END LIBRARY
