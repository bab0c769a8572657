VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ocu_index_bank
  FOREIGN ocu_index_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 30.000 BY 104.760 ;
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 0 10.032 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.008 0 20.032 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.504 -0.023 3.624 104.769 ;
        RECT  14.304 14.064 14.424 104.769 ;
      LAYER M2 ;
        RECT  0 0.261 0.018 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.696 -0.009 3.816 104.769 ;
        RECT  14.496 14.064 14.616 104.769 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0.000 -0.023 30.000 98.303 ;
  END
END ocu_index_bank

END LIBRARY
