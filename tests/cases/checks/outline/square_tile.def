VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 250000 ) ;
COMPONENTS 9 ;
    - u_slice0 dcp_slice + FIXED ( 10000 10000 ) N ;
    - u_slice1 dcp_slice + FIXED ( 70000 10000 ) N ;
    - u_slice2 dcp_slice + FIXED ( 130000 10000 ) N ;
    - u_slice3 dcp_slice + FIXED ( 190000 10000 ) N ;
    - u_slice4 dcp_slice + FIXED ( 10000 140000 ) N ;
    - u_slice5 dcp_slice + FIXED ( 70000 140000 ) N ;
    - u_slice6 dcp_slice + FIXED ( 130000 140000 ) N ;
    - u_slice7 dcp_slice + FIXED ( 190000 140000 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_L + PLACED ( 55080 50000 ) N ;
END COMPONENTS
END DESIGN
