# Abstract with an M7 obstruction over a reserved band
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bottrop_clu
  FOREIGN bottrop_clu 0 0 ;
  CLASS BLOCK ;
  SIZE 222.048 BY 138.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.12 0 123.144 0.192 ;
    END
  END clk
  PIN lane_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.112 0.192 122.136 ;
    END
  END lane_word[0]
  PIN cluster_word[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  221.856 31.632 222.048 31.656 ;
    END
  END cluster_word[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10.76 2.151 12.36 136.089 ;
      LAYER M8 ;
        RECT  2.16 128.309 219.888 129.909 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.36 2.151 6.96 136.089 ;
      LAYER M8 ;
        RECT  2.16 122.909 219.888 124.509 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M2 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M3 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M4 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M5 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M6 ;
     RECT  0 0 222.048 138.24 ;
    LAYER M7 ;
     RECT  1.792 0 5.344 138.24 ;
     RECT  7.168 0 10.72 138.24 ;
     RECT  12.544 0 18.4 138.24 ;
  END
END bottrop_clu

END LIBRARY
