# desc_valid[0] moved from the north edge to the south edge, below its lane
# eight pins of the floorplan's abstract, so every group also reports its other ports missing
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fqa_top
  FOREIGN fqa_top 0 0 ;
  CLASS BLOCK ;
  SIZE 584.064 BY 115.56 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.8 0.084 58.824 ;
    END
  END aclk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  291.984 0 292.008 0.084 ;
    END
  END clk
  PIN desc_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 0 130.728 0.084 ;
    END
  END desc_valid[0]
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.168 115.476 129.192 115.56 ;
    END
  END desc_data[0]
  PIN dec_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138 0 138.024 0.084 ;
    END
  END dec_valid[0]
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.072 0 129.096 0.084 ;
    END
  END dec_data[0]
  PIN drain_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 0 82.344 0.084 ;
    END
  END drain_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.248 0.084 7.272 ;
    END
  END scan_in[0]
END fqa_top

END LIBRARY
