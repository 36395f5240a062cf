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
COMPONENTS 133 ;
    - u_ram RAM + FIXED ( 0 0 ) N ;
    - tap_0 TAP_R + PLACED ( 8000 0 ) N ;
    - tap_1 TAP_R + PLACED ( 8000 2000 ) N ;
    - tap_2 TAP_R + PLACED ( 8000 4000 ) N ;
    - tap_3 TAP_R + PLACED ( 8000 6000 ) N ;
    - inv_0 INV_R + PLACED ( 0 10000 ) N ;
    - inv_1 INV_R + PLACED ( 2000 10000 ) N ;
    - inv_2 INV_R + PLACED ( 4000 10000 ) N ;
    - inv_3 INV_R + PLACED ( 6000 10000 ) N ;
    - inv_4 INV_R + PLACED ( 8000 10000 ) N ;
    - inv_5 INV_R + PLACED ( 10000 10000 ) N ;
    - inv_6 INV_R + PLACED ( 12000 10000 ) N ;
    - inv_7 INV_R + PLACED ( 14000 10000 ) N ;
    - inv_8 INV_R + PLACED ( 16000 10000 ) N ;
    - inv_9 INV_R + PLACED ( 18000 10000 ) N ;
    - inv_10 INV_R + PLACED ( 0 11000 ) N ;
    - inv_11 INV_R + PLACED ( 2000 11000 ) N ;
    - inv_12 INV_R + PLACED ( 4000 11000 ) N ;
    - inv_13 INV_R + PLACED ( 6000 11000 ) N ;
    - inv_14 INV_R + PLACED ( 8000 11000 ) N ;
    - inv_15 INV_R + PLACED ( 10000 11000 ) N ;
    - inv_16 INV_R + PLACED ( 12000 11000 ) N ;
    - inv_17 INV_R + PLACED ( 14000 11000 ) N ;
    - inv_18 INV_R + PLACED ( 16000 11000 ) N ;
    - inv_19 INV_R + PLACED ( 18000 11000 ) N ;
    - inv_20 INV_R + PLACED ( 0 12000 ) N ;
    - inv_21 INV_R + PLACED ( 2000 12000 ) N ;
    - inv_22 INV_R + PLACED ( 4000 12000 ) N ;
    - inv_23 INV_R + PLACED ( 6000 12000 ) N ;
    - inv_24 INV_R + PLACED ( 8000 12000 ) N ;
    - inv_25 INV_R + PLACED ( 10000 12000 ) N ;
    - inv_26 INV_R + PLACED ( 12000 12000 ) N ;
    - inv_27 INV_R + PLACED ( 14000 12000 ) N ;
    - inv_28 INV_R + PLACED ( 16000 12000 ) N ;
    - inv_29 INV_R + PLACED ( 18000 12000 ) N ;
    - inv_30 INV_R + PLACED ( 0 13000 ) N ;
    - inv_31 INV_R + PLACED ( 2000 13000 ) N ;
    - inv_32 INV_R + PLACED ( 4000 13000 ) N ;
    - inv_33 INV_R + PLACED ( 6000 13000 ) N ;
    - inv_34 INV_R + PLACED ( 8000 13000 ) N ;
    - inv_35 INV_R + PLACED ( 10000 13000 ) N ;
    - inv_36 INV_R + PLACED ( 12000 13000 ) N ;
    - inv_37 INV_R + PLACED ( 14000 13000 ) N ;
    - inv_38 INV_R + PLACED ( 16000 13000 ) N ;
    - inv_39 INV_R + PLACED ( 18000 13000 ) N ;
    - inv_40 INV_R + PLACED ( 0 14000 ) N ;
    - inv_41 INV_R + PLACED ( 2000 14000 ) N ;
    - inv_42 INV_R + PLACED ( 4000 14000 ) N ;
    - inv_43 INV_R + PLACED ( 6000 14000 ) N ;
    - inv_44 INV_R + PLACED ( 8000 14000 ) N ;
    - inv_45 INV_R + PLACED ( 10000 14000 ) N ;
    - inv_46 INV_R + PLACED ( 12000 14000 ) N ;
    - inv_47 INV_R + PLACED ( 14000 14000 ) N ;
    - inv_48 INV_R + PLACED ( 16000 14000 ) N ;
    - inv_49 INV_R + PLACED ( 18000 14000 ) N ;
    - inv_50 INV_R + PLACED ( 0 15000 ) N ;
    - inv_51 INV_R + PLACED ( 2000 15000 ) N ;
    - inv_52 INV_R + PLACED ( 4000 15000 ) N ;
    - inv_53 INV_R + PLACED ( 6000 15000 ) N ;
    - inv_54 INV_R + PLACED ( 8000 15000 ) N ;
    - inv_55 INV_R + PLACED ( 10000 15000 ) N ;
    - inv_56 INV_R + PLACED ( 12000 15000 ) N ;
    - inv_57 INV_R + PLACED ( 14000 15000 ) N ;
    - fill_0 FILL_R + PLACED ( 19000 0 ) N ;
    - fill_1 FILL_R + PLACED ( 19000 1000 ) N ;
    - fill_2 FILL_R + PLACED ( 19000 2000 ) N ;
    - fill_3 FILL_R + PLACED ( 19000 3000 ) N ;
    - fill_4 FILL_R + PLACED ( 19000 4000 ) N ;
    - fill_5 FILL_R + PLACED ( 19000 5000 ) N ;
    - fill_6 FILL_R + PLACED ( 19000 6000 ) N ;
    - fill_7 FILL_R + PLACED ( 19000 7000 ) N ;
    - fill_8 FILL_R + PLACED ( 19000 8000 ) N ;
    - fill_9 FILL_R + PLACED ( 19000 9000 ) N ;
    - fill_10 FILL_R + PLACED ( 19000 10000 ) N ;
    - fill_11 FILL_R + PLACED ( 19000 11000 ) N ;
    - fill_12 FILL_R + PLACED ( 19000 12000 ) N ;
    - fill_13 FILL_R + PLACED ( 19000 13000 ) N ;
    - fill_14 FILL_R + PLACED ( 19000 14000 ) N ;
    - fill_15 FILL_R + PLACED ( 19000 15000 ) N ;
    - fill_16 FILL_R + PLACED ( 19000 16000 ) N ;
    - fill_17 FILL_R + PLACED ( 19000 17000 ) N ;
    - fill_18 FILL_R + PLACED ( 19000 18000 ) N ;
    - fill_19 FILL_R + PLACED ( 19000 19000 ) N ;
    - fill_20 FILL_R + PLACED ( 19000 0 ) N ;
    - fill_21 FILL_R + PLACED ( 19000 1000 ) N ;
    - fill_22 FILL_R + PLACED ( 19000 2000 ) N ;
    - fill_23 FILL_R + PLACED ( 19000 3000 ) N ;
    - fill_24 FILL_R + PLACED ( 19000 4000 ) N ;
    - fill_25 FILL_R + PLACED ( 19000 5000 ) N ;
    - fill_26 FILL_R + PLACED ( 19000 6000 ) N ;
    - fill_27 FILL_R + PLACED ( 19000 7000 ) N ;
    - fill_28 FILL_R + PLACED ( 19000 8000 ) N ;
    - fill_29 FILL_R + PLACED ( 19000 9000 ) N ;
    - fill_30 FILL_R + PLACED ( 19000 10000 ) N ;
    - fill_31 FILL_R + PLACED ( 19000 11000 ) N ;
    - fill_32 FILL_R + PLACED ( 19000 12000 ) N ;
    - fill_33 FILL_R + PLACED ( 19000 13000 ) N ;
    - fill_34 FILL_R + PLACED ( 19000 14000 ) N ;
    - fill_35 FILL_R + PLACED ( 19000 15000 ) N ;
    - fill_36 FILL_R + PLACED ( 19000 16000 ) N ;
    - fill_37 FILL_R + PLACED ( 19000 17000 ) N ;
    - fill_38 FILL_R + PLACED ( 19000 18000 ) N ;
    - fill_39 FILL_R + PLACED ( 19000 19000 ) N ;
    - fill_40 FILL_R + PLACED ( 19000 0 ) N ;
    - fill_41 FILL_R + PLACED ( 19000 1000 ) N ;
    - fill_42 FILL_R + PLACED ( 19000 2000 ) N ;
    - fill_43 FILL_R + PLACED ( 19000 3000 ) N ;
    - fill_44 FILL_R + PLACED ( 19000 4000 ) N ;
    - fill_45 FILL_R + PLACED ( 19000 5000 ) N ;
    - fill_46 FILL_R + PLACED ( 19000 6000 ) N ;
    - fill_47 FILL_R + PLACED ( 19000 7000 ) N ;
    - fill_48 FILL_R + PLACED ( 19000 8000 ) N ;
    - fill_49 FILL_R + PLACED ( 19000 9000 ) N ;
    - decap_0 DECAP_SL + PLACED ( 18000 0 ) N ;
    - decap_1 DECAP_SL + PLACED ( 18000 1000 ) N ;
    - decap_2 DECAP_SL + PLACED ( 18000 2000 ) N ;
    - decap_3 DECAP_SL + PLACED ( 18000 3000 ) N ;
    - decap_4 DECAP_SL + PLACED ( 18000 4000 ) N ;
    - decap_5 DECAP_SL + PLACED ( 18000 5000 ) N ;
    - decap_6 DECAP_SL + PLACED ( 18000 6000 ) N ;
    - decap_7 DECAP_SL + PLACED ( 18000 7000 ) N ;
    - decap_8 DECAP_SL + PLACED ( 18000 8000 ) N ;
    - decap_9 DECAP_SL + PLACED ( 18000 9000 ) N ;
    - decap_10 DECAP_SL + PLACED ( 18000 10000 ) N ;
    - decap_11 DECAP_SL + PLACED ( 18000 11000 ) N ;
    - decap_12 DECAP_SL + PLACED ( 18000 12000 ) N ;
    - decap_13 DECAP_SL + PLACED ( 18000 13000 ) N ;
    - decap_14 DECAP_SL + PLACED ( 18000 14000 ) N ;
    - decap_15 DECAP_SL + PLACED ( 18000 15000 ) N ;
    - decap_16 DECAP_SL + PLACED ( 18000 16000 ) N ;
    - decap_17 DECAP_SL + PLACED ( 18000 17000 ) N ;
    - decap_18 DECAP_SL + PLACED ( 18000 18000 ) N ;
    - decap_19 DECAP_SL + PLACED ( 18000 19000 ) N ;
END COMPONENTS
END DESIGN
