# ----------------------------------------------------------------------
# 4_place.def    Marker of the placement stage
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN pf_slice ;
END DESIGN
