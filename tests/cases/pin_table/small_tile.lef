# Abstract of a small tile for the pin table tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_tile
  FOREIGN small_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 0 10.824 0.192 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0105 LAYER M4 ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.192 2.04 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.208 0.192 2.232 ;
    END
  END data_in[1]
  PIN data_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.192 4.152 ;
    END
  END data_in[10]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.408 2.016 21.6 2.04 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.408 2.208 21.6 2.232 ;
    END
  END data_out[1]
  PIN pass_through
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.408 6.048 21.6 6.072 ;
    END
    PORT
      LAYER M5 ;
        RECT  12.96 10.608 12.984 10.8 ;
    END
  END pass_through
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.864 2.67 20.736 2.958 ;
        RECT  0.864 8.07 20.736 8.358 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.864 2.286 20.736 2.574 ;
        RECT  0.864 7.686 20.736 7.974 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 21.6 10.8 ;
    LAYER M2 ;
      RECT  0 0 21.6 10.8 ;
  END
END small_tile

END LIBRARY
