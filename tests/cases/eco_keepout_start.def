# Start layout of an ECO for the keep-out case floorplan_cell_in_keepout.def:
# the same status bank without the buffer, so the buffer's fault is the ECO's
VERSION 5.8 ;
DESIGN iag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 181440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 FS DO 3936 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - g_bank\[2\].u_status_bank.u_ram.u_macro fakeregfile_64x64 + FIXED ( 119556 67280 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
