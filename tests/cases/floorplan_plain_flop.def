# expect-fail: chains: plain flops
# A phase register left as a plain flop; only the reset synchronizers and
# dividers in u_clk_rst may stay out of the chains.
VERSION 5.8 ;
DESIGN iag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 181440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_655 asap7sc7p5t 2160 179010 FS DO 3936 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_clk_rst.div2_q$_DFFE_PP0P_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 105624 174420 ) FS ;
    - u_clk_rst.ph_div2_q$_SDFF_PP1_ DFFHQNx1_ASAP7_75t_L + PLACED ( 106704 174420 ) FS ;
END COMPONENTS
END DESIGN
