# A floorplan that breaks the rules: a macro in the east strip, one on its side, pins on the wrong edges, a plain flop and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209196 739260 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 3774 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 736290 FS DO 3774 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_line_a1 fakeram7_2048x39 + FIRM ( 2700 569952 ) N ;
    - u_line_b2 fakeram7_2048x39 + FIRM ( 190000 569952 ) FN ;
    - u_fifo fakeram7_128x64 + FIRM ( 100000 2736 ) W ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 369360 ) N ;
    - cam_valid + NET cam_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 739218 ) N ;
    - ref_valid + NET ref_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 209161 100000 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 42 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + FIXED ( 80000 739218 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
