VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 unit 8000 0 N DO 12 BY 1 STEP 1000 0 ;
ROW ROW_1 unit 8000 1000 FS DO 12 BY 1 STEP 1000 0 ;
ROW ROW_2 unit 8000 2000 N DO 12 BY 1 STEP 1000 0 ;
ROW ROW_3 unit 8000 3000 FS DO 12 BY 1 STEP 1000 0 ;
ROW ROW_4 unit 8000 4000 N DO 12 BY 1 STEP 1000 0 ;
ROW ROW_5 unit 8000 5000 FS DO 12 BY 1 STEP 1000 0 ;
ROW ROW_6 unit 8000 6000 N DO 12 BY 1 STEP 1000 0 ;
ROW ROW_7 unit 8000 7000 FS DO 12 BY 1 STEP 1000 0 ;
ROW ROW_8 unit 8000 8000 N DO 12 BY 1 STEP 1000 0 ;
ROW ROW_9 unit 8000 9000 FS DO 12 BY 1 STEP 1000 0 ;
ROW ROW_10 unit 0 10000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_11 unit 0 11000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_12 unit 0 12000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_13 unit 0 13000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_14 unit 0 14000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_15 unit 0 15000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_16 unit 0 16000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_17 unit 0 17000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_18 unit 0 18000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_19 unit 0 19000 FS DO 20 BY 1 STEP 1000 0 ;
COMPONENTS 19 ;
    - u_ram RAM + FIXED ( 0 0 ) N ;
    - inv_0 INV_R + PLACED ( 8000 0 ) N ;
    - inv_1 INV_R + PLACED ( 10000 0 ) N ;
    - inv_2 INV_R + PLACED ( 12000 0 ) N ;
    - inv_3 INV_R + PLACED ( 14000 0 ) N ;
    - inv_4 INV_R + PLACED ( 16000 0 ) N ;
    - inv_5 INV_R + PLACED ( 18000 0 ) N ;
    - fast_0 INV_SL + PLACED ( 8000 3000 ) N ;
    - fast_1 INV_SL + PLACED ( 10000 3000 ) N ;
    - fast_2 INV_SL + PLACED ( 12000 3000 ) N ;
    - fast_3 INV_SL + PLACED ( 14000 3000 ) N ;
    - tap_0 TAP_SL + PLACED ( 8000 4000 ) N ;
    - tap_1 TAP_SL + PLACED ( 8000 5000 ) N ;
    - tap_2 TAP_SL + PLACED ( 8000 6000 ) N ;
    - decap_0 DECAP_SL + PLACED ( 10000 4000 ) N ;
    - decap_1 DECAP_SL + PLACED ( 10000 5000 ) N ;
    - decap_2 DECAP_SL + PLACED ( 10000 6000 ) N ;
    - decap_3 DECAP_SL + PLACED ( 10000 7000 ) N ;
    - decap_4 DECAP_SL + PLACED ( 10000 8000 ) N ;
END COMPONENTS
END DESIGN
