# ----------------------------------------------------------------------
# 7_route.def    Marker of the detailed route stage
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN pf_slice ;
END DESIGN
