# ----------------------------------------------------------------------
# tech.lef    Layer stack and site of the failure cases
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M8

LAYER V8
  TYPE CUT ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M9

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER V4 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER M5 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END VIA45

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER V6 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER M7 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END VIA67

VIA VIA89 DEFAULT
  LAYER M8 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER V8 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER M9 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END VIA89

END LIBRARY
