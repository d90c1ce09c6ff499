# =============================================================================
# vt_good.def : one SLVT cell in five, decap excluded
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 4320 0 ) FS ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 4860 0 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 5400 0 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
    - FILLER_1 DECAPx1_ASAP7_75t_SL + PLACED ( 6480 0 ) FS ;
END COMPONENTS
END DESIGN
