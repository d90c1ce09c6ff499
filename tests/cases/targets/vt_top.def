# =============================================================================
# vt_top.def : top with one partition instance
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0 nmc_bank + FIXED ( 6480 0 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) FS ;
END COMPONENTS
END DESIGN
