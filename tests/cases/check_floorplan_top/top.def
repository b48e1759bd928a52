VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 4 ;
- u_quad0 case_quad + FIXED ( 10000 110000 ) N ;
- u_quad1 case_quad + FIXED ( 150000 110000 ) N ;
- u_quad2 case_quad + FIXED ( 290000 110000 ) N ;
- u_quad3 case_quad + FIXED ( 450000 110000 ) N ;
END COMPONENTS
END DESIGN
