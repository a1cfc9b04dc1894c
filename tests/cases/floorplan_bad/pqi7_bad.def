# A seven-tap floorplan that breaks the rules: column B2 in the east strip and one of its macros in channel B, a feature-table half above the south band, the record FIFO at the west end, clk at the nine-tap height, rec_tvalid and a spare of south_4 in the east strip, and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqi7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184896 651510 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 3324 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 648540 FS DO 3324 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_linebuf.g_bank\[0\].g_slot\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 2700 482208 ) FN ;
    - u_linebuf.g_bank\[0\].g_slot\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 2700 315504 ) FN ;
    - u_linebuf.g_bank\[0\].g_slot\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 2700 148800 ) FN ;
    - u_linebuf.g_bank\[1\].g_slot\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 44738 482208 ) N ;
    - u_linebuf.g_bank\[1\].g_slot\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 44738 315504 ) N ;
    - u_linebuf.g_bank\[1\].g_slot\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 44738 148800 ) N ;
    - u_linebuf.g_bank\[0\].g_slot\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 101090 148800 ) FN ;
    - u_linebuf.g_bank\[0\].g_slot\[4\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 101090 315504 ) FN ;
    - u_linebuf.g_bank\[0\].g_slot\[5\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 101090 482208 ) FN ;
    - u_linebuf.g_bank\[1\].g_slot\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 128000 315504 ) N ;
    - u_linebuf.g_bank\[1\].g_slot\[4\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 161866 315504 ) N ;
    - u_linebuf.g_bank\[1\].g_slot\[5\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 161866 482208 ) N ;
    - u_blob.u_runs.g_list\[0\].u_list.u_macro fakeram7_256x32 + FIXED ( 75326 29760 ) FN ;
    - u_blob.u_runs.g_list\[1\].u_list.u_macro fakeram7_256x32 + FIXED ( 109174 29760 ) N ;
    - u_blob.u_table.g_table\[0\].u_table.u_macro fakeram7_128x64 + FIXED ( 66966 2736 ) FN ;
    - u_blob.u_table.g_table\[1\].u_table.u_macro fakeram7_128x64 + FIXED ( 80000 200000 ) N ;
    - u_recout.u_fifo.u_macro fakeram7_128x64 + FIXED ( 2700 2736 ) N ;
    - spare_south_4_0 SDFHx1_ASAP7_75t_L + FIXED ( 170000 108810 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 369232 ) N ;
    - cam_valid + NET cam_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 329616 ) N ;
    - ref_valid + NET ref_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 184861 329616 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170004 42 ) N ;
    - rec_tdata[0] + NET rec_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 137676 42 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83292 651468 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29148 651468 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
