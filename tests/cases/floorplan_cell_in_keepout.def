# expect-fail: keep-outs
# A buffer placed inside the 2 um halo west of a status bank.
VERSION 5.8 ;
DESIGN iag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 181440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 FS DO 3936 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - g_bank\[2\].u_status_bank.u_ram.u_macro fakeregfile_64x64 + FIXED ( 119556 67280 ) N + HALO 2000 2000 2000 2000 ;
    - hold_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 118206 80190 ) N ;
END COMPONENTS
END DESIGN
