VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - third NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fourth INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - fifth BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
END COMPONENTS
END DESIGN
