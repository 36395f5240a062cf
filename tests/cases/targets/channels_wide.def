VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nx_exchange ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 264400 46000 ) ;
COMPONENTS 9 ;
    - u_slice0 nx_slice + FIXED ( 2000 3000 ) N ;
    - u_slice1 nx_slice + FIXED ( 32000 3000 ) N ;
    - u_slice2 nx_slice + FIXED ( 64000 3000 ) N ;
    - u_slice3 nx_slice + FIXED ( 96500 3000 ) N ;
    - u_slice4 nx_slice + FIXED ( 146500 3000 ) FN ;
    - u_slice5 nx_slice + FIXED ( 178500 3000 ) FN ;
    - u_slice6 nx_slice + FIXED ( 210400 3000 ) FN ;
    - u_slice7 nx_slice + FIXED ( 242400 3000 ) FN ;
    - spine_buffer INV_R + PLACED ( 120000 20000 ) N ;
END COMPONENTS
END DESIGN
