VERSION 5.8 ;
DESIGN warthog_imc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 4250000 ) ;
END DESIGN
