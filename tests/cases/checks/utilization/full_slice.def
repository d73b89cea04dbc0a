VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN full_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_0 core_site 1000 1000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 core_site 1000 2000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_2 core_site 1000 3000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_3 core_site 1000 4000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_4 core_site 1000 5000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_5 core_site 1000 6000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_6 core_site 1000 7000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_7 core_site 1000 8000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_8 core_site 1000 9000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_9 core_site 1000 10000 N DO 10 BY 1 STEP 1000 0 ;
COMPONENTS 32 ;
    - u_memory memory + FIXED ( 1000 1000 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 10000 10000 ) N ;
    - gate_0 GATE_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - gate_1 GATE_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - gate_2 GATE_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
    - gate_3 GATE_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - gate_4 GATE_ASAP7_75t_L + PLACED ( 7000 2000 ) N ;
    - gate_5 GATE_ASAP7_75t_L + PLACED ( 9000 2000 ) N ;
    - gate_6 GATE_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - gate_7 GATE_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - gate_8 GATE_ASAP7_75t_L + PLACED ( 9000 3000 ) N ;
    - gate_9 GATE_ASAP7_75t_L + PLACED ( 5000 4000 ) N ;
    - gate_10 GATE_ASAP7_75t_L + PLACED ( 7000 4000 ) N ;
    - gate_11 GATE_ASAP7_75t_L + PLACED ( 9000 4000 ) N ;
    - gate_12 GATE_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - gate_13 GATE_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - gate_14 GATE_ASAP7_75t_L + PLACED ( 9000 5000 ) N ;
    - gate_15 GATE_ASAP7_75t_L + PLACED ( 5000 6000 ) N ;
    - gate_16 GATE_ASAP7_75t_L + PLACED ( 7000 6000 ) N ;
    - gate_17 GATE_ASAP7_75t_L + PLACED ( 9000 6000 ) N ;
    - gate_18 GATE_ASAP7_75t_L + PLACED ( 5000 7000 ) N ;
    - gate_19 GATE_ASAP7_75t_L + PLACED ( 7000 7000 ) N ;
    - gate_20 GATE_ASAP7_75t_L + PLACED ( 9000 7000 ) N ;
    - gate_21 GATE_ASAP7_75t_L + PLACED ( 5000 8000 ) N ;
    - gate_22 GATE_ASAP7_75t_L + PLACED ( 7000 8000 ) N ;
    - gate_23 GATE_ASAP7_75t_L + PLACED ( 9000 8000 ) N ;
    - gate_24 GATE_ASAP7_75t_L + PLACED ( 5000 9000 ) N ;
    - gate_25 GATE_ASAP7_75t_L + PLACED ( 7000 9000 ) N ;
    - gate_26 GATE_ASAP7_75t_L + PLACED ( 9000 9000 ) N ;
    - gate_27 GATE_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - gate_28 GATE_ASAP7_75t_L + PLACED ( 7000 10000 ) N ;
    - gate_29 GATE_ASAP7_75t_L + PLACED ( 9000 10000 ) N ;
END COMPONENTS
END DESIGN
