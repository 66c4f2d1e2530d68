VERSION 5.8 ;
DESIGN warthog_imc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4250000 1700000 ) ;
END DESIGN
