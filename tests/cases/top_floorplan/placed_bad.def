VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nx_exchange ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 813654 180630 ) ;
COMPONENTS 10 ;
    - u_slice0 nx_slice + FIXED ( 3024 3264 ) N ;
    - u_slice1 nx_slice + FIXED ( 101988 3264 ) N ;
    - u_slice2 nx_slice + FIXED ( 201988 3264 ) N ;
    - u_slice3 nx_slice + FIXED ( 299880 3264 ) N ;
    - u_slice4 nx_slice + FIXED ( 426810 3264 ) FN ;
    - u_slice5 nx_slice + FIXED ( 525738 3264 ) N ;
    - u_slice6 nx_slice + FIXED ( 624702 3264 ) FN ;
    - u_slice7 nx_slice + FIXED ( 723666 3264 ) FN ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 17820 177390 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 90504 90180 ) N ;
END COMPONENTS
PINS 5 ;
    - clu_data[0] + NET clu_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + FIXED ( 17937 180630 ) N ;
    - trace_in[0] + NET trace_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -200 ) ( 9 200 )
        + FIXED ( 6033 180630 ) N ;
    - trace_out[0] + NET trace_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 6033 0 ) S ;
    - prod_valid[5] + NET prod_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 400000 180630 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 400000 180630 ) N ;
END PINS
END DESIGN
