# ----------------------------------------------------------------------
# 6_global_route.def    Marker of the global route stage
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN pf_slice ;
END DESIGN
