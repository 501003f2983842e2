VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_beam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1229760 820260 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2520 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 805140 FS DO 2520 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
