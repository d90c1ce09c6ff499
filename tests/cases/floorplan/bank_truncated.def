# =============================================================================
# bank_truncated.def : bank DEF cut off inside COMPONENTS
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104976 174150 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1944 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 173880 N DO 1944 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - u_data0 fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_data1 fakeram_256x128 + FIXED ( 0 84000 ) FN ;
    - u_data2 fakeram_256x128 + FIXED ( 88256 0 ) N ;
    - u_data3 fakeram_256x128 + FIXED ( 88256 84000 ) N ;
    - u_check fakeram_256x64 + FIXED ( 44118 122160 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 18738 0 ) N ;
    - u_scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 80000 20250 ) N ;
    - u_flop0_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
    - u_flop0_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 20250 ) N ;
    - u_lockup0 DLLx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - u_flop1_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 22950 ) N ;
    - u_flop1_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 22950 ) N ;
    - u_lockup1 DLLx1_ASAP7_75t_R + PLACED ( 30000 22950 ) N ;
    - u_flop2_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 25650 ) N ;
    - u_flop2_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 25650 ) N ;
    - u_lockup2 DLLx1_ASAP7_75t_R + PLACED ( 30000 25650 ) N ;
    - u_flop3_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000
