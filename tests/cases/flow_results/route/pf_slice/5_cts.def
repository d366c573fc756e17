# ----------------------------------------------------------------------
# 5_cts.def    Marker of the clock tree stage
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN pf_slice ;
END DESIGN
