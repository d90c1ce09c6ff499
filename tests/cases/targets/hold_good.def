# =============================================================================
# hold_good.def : one hold buffer, 4.5% of the cell area
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 0 ) FS ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 0 ) FS ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 5130 0 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 6480 0 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 6642 0 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 6804 0 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) FS ;
    - FILLER_0 DECAPx1_ASAP7_75t_R + PLACED ( 7074 0 ) FS ;
END COMPONENTS
END DESIGN
