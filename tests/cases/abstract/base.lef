# ----------------------------------------------------------------------
# base.lef    Abstract of the self-test block
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.000 BY 10.000 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.000 20.000 2.800 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.000 20.000 6.800 ;
    END
  END VSS
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.080 9.916 4.104 10.000 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.320 9.916 4.344 10.000 ;
    END
  END data_in[1]
  PIN ready_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 5.040 20.000 5.064 ;
    END
  END ready_out
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 10.000 ;
  END
END block

END LIBRARY
