VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre_top_portrait ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123336 370710 ) ;
COMPONENTS 2 ;
    - u_slice0 cre_slice_portrait + FIXED ( 1350 24624 ) N ;
    - u_slice1 cre_slice + FIXED ( 1350 113568 ) N ;
END COMPONENTS
END DESIGN
