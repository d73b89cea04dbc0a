# Test input for pin_sides.py: one pin of each rule, all on their edges
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -200 -20000 ) ( 200 20000 )
        + FIXED ( 50000 25000 ) N ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 40000 49958 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 40144 49958 ) N ;
    - key_data[1] + NET key_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 0 ) ( 36 84 )
        + PLACED ( 40288 50000 ) S ;
    - code_data[0] + NET code_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 60000 49958 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25000 ) N ;
    - pt_out_valid + NET pt_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99958 24000 ) E
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 24200 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 25000 ) N ;
    - ahb_hready + NET ahb_hready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 45000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 46000 42 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 46144 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 47000 42 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 47144 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 48000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M7 ( -36 -42 ) ( 36 42 )
        + PLACED ( 48144 42 ) N ;
END PINS
END DESIGN
