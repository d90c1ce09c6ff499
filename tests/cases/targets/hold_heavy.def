# =============================================================================
# hold_heavy.def : four hold buffers, 28.6% of the cell area
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 0 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4050 0 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 4590 0 ) FS ;
END COMPONENTS
END DESIGN
