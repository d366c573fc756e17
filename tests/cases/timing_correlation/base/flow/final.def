VERSION 5.8 ;
DESIGN pf_slice ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
