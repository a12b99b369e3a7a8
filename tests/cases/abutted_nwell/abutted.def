VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abutted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_lower WELL_LOWER + FIXED ( 10000 10000 ) N ;
    - u_upper WELL_UPPER + FIXED ( 10000 20000 ) FS ;
END COMPONENTS
END DESIGN
