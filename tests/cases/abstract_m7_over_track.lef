# Abstract of the abstract_block case with an M7 obstruction over the reserved track at x 0.208
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_block
  FOREIGN abstract_block 0 0 ;
  CLASS BLOCK ;
  SIZE 3 BY 3 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.300 0.600 2.700 1.400 ;
      LAYER M9 ;
        RECT 0.600 0.300 1.400 2.700 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.300 1.800 2.700 2.600 ;
      LAYER M9 ;
        RECT 1.800 0.300 2.600 2.700 ;
    END
  END VSS
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.948 0.084 0.972 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.524 0 1.548 0.084 ;
    END
  END data_out
  PIN valid_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.904 0.07 1.936 ;
    END
  END valid_in
  OBS
      LAYER M1 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M2 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M3 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M4 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M5 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M6 ;
        RECT 0.000 0.000 3.000 3.000 ;
      LAYER M7 ;
        RECT 0.064 0.000 0.160 3.000 ;
        RECT 0.200 0.000 0.352 3.000 ;
        RECT 0.448 0.000 0.544 3.000 ;
        RECT 0.640 0.000 0.736 3.000 ;
        RECT 0.832 0.000 0.928 3.000 ;
        RECT 1.024 0.000 1.120 3.000 ;
        RECT 1.216 0.000 1.312 3.000 ;
        RECT 1.408 0.000 1.504 3.000 ;
        RECT 1.600 0.000 1.696 3.000 ;
        RECT 1.792 0.000 1.888 3.000 ;
        RECT 1.984 0.000 2.080 3.000 ;
        RECT 2.176 0.000 2.272 3.000 ;
        RECT 2.368 0.000 2.464 3.000 ;
        RECT 2.560 0.000 2.656 3.000 ;
        RECT 2.752 0.000 2.848 3.000 ;
        RECT 2.944 0.000 3.000 3.000 ;
  END
END abstract_block
END LIBRARY
