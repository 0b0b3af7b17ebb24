# expect-fail: macros: legal
# A configuration bank turned R90 puts its M4 pins on a horizontal edge.
VERSION 5.8 ;
DESIGN iag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 181440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 FS DO 3936 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - g_dispatch\[0\].u_dispatch.u_cfg_ram.u_macro fakeram_256x64 + FIXED ( 47088 137280 ) FN + HALO 2000 2000 2000 2000 ;
    - g_dispatch\[1\].u_dispatch.u_cfg_ram.u_macro fakeram_256x64 + FIXED ( 78840 150000 ) E + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
