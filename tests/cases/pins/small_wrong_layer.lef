VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxq
  FOREIGN rxq 0 0 ;
  CLASS BLOCK ;
  SIZE 41.472 BY 25.92 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.736 0 20.754 0.038 ;
    END
  END clk
  PIN core_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.488 25.836 10.512 25.92 ;
    END
  END core_ready[0]
  PIN core_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.368 25.882 10.386 25.92 ;
    END
  END core_valid[0]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  41.388 12.24 41.472 12.264 ;
    END
  END ring_clk
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 12.24 0.084 12.264 ;
    END
  END rx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  24.28 0.54 25.88 25.38 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 41.472 25.92 ;
  END
END rxq

END LIBRARY
