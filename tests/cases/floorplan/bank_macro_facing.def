# =============================================================================
# bank_macro_facing.def : bank with a west data macro facing west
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
    - u_data1 fakeram_256x128 + FIXED ( 0 84000 ) N ;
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
    - u_flop3_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 28350 ) N ;
    - u_flop3_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 28350 ) N ;
    - u_lockup3 DLLx1_ASAP7_75t_R + PLACED ( 30000 28350 ) N ;
    - u_flop4_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 31050 ) N ;
    - u_flop4_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 31050 ) N ;
    - u_lockup4 DLLx1_ASAP7_75t_R + PLACED ( 30000 31050 ) N ;
    - u_flop5_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 33750 ) N ;
    - u_flop5_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 33750 ) N ;
    - u_lockup5 DLLx1_ASAP7_75t_R + PLACED ( 30000 33750 ) N ;
    - u_flop6_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 36450 ) N ;
    - u_flop6_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 36450 ) N ;
    - u_lockup6 DLLx1_ASAP7_75t_R + PLACED ( 30000 36450 ) N ;
    - u_flop7_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 39150 ) N ;
    - u_flop7_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 39150 ) N ;
    - u_lockup7 DLLx1_ASAP7_75t_R + PLACED ( 30000 39150 ) N ;
END COMPONENTS
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 169000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 41000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 169400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 42000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 169800 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 43000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 170200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 44000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 170600 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 45000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 171000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 46000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 171400 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 47000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 171800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 42 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 174108 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 160000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 104934 60000 ) N ;
END PINS
NETS 34 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_buffer A ) + USE SIGNAL ;
    - scan_buffered ( u_scan_buffer Y ) ( u_flop0_0 SI ) + USE SIGNAL ;
    - scan_0_0 ( u_flop0_0 QN ) ( u_flop0_1 SI ) + USE SIGNAL ;
    - scan_0_1 ( u_flop0_1 QN ) ( u_lockup0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lockup0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop1_0 SI ) + USE SIGNAL ;
    - scan_1_0 ( u_flop1_0 QN ) ( u_flop1_1 SI ) + USE SIGNAL ;
    - scan_1_1 ( u_flop1_1 QN ) ( u_lockup1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_lockup1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop2_0 SI ) + USE SIGNAL ;
    - scan_2_0 ( u_flop2_0 QN ) ( u_flop2_1 SI ) + USE SIGNAL ;
    - scan_2_1 ( u_flop2_1 QN ) ( u_lockup2 D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_lockup2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop3_0 SI ) + USE SIGNAL ;
    - scan_3_0 ( u_flop3_0 QN ) ( u_flop3_1 SI ) + USE SIGNAL ;
    - scan_3_1 ( u_flop3_1 QN ) ( u_lockup3 D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_lockup3 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_flop4_0 SI ) + USE SIGNAL ;
    - scan_4_0 ( u_flop4_0 QN ) ( u_flop4_1 SI ) + USE SIGNAL ;
    - scan_4_1 ( u_flop4_1 QN ) ( u_lockup4 D ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_lockup4 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_flop5_0 SI ) + USE SIGNAL ;
    - scan_5_0 ( u_flop5_0 QN ) ( u_flop5_1 SI ) + USE SIGNAL ;
    - scan_5_1 ( u_flop5_1 QN ) ( u_lockup5 D ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_lockup5 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_flop6_0 SI ) + USE SIGNAL ;
    - scan_6_0 ( u_flop6_0 QN ) ( u_flop6_1 SI ) + USE SIGNAL ;
    - scan_6_1 ( u_flop6_1 QN ) ( u_lockup6 D ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_lockup6 Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop7_0 SI ) + USE SIGNAL ;
    - scan_7_0 ( u_flop7_0 QN ) ( u_flop7_1 SI ) + USE SIGNAL ;
    - scan_7_1 ( u_flop7_1 QN ) ( u_lockup7 D ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_lockup7 Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop0_0 CLK ) ( u_flop0_1 CLK ) ( u_lockup0 CLK ) ( u_flop1_0 CLK ) ( u_flop1_1 CLK ) ( u_lockup1 CLK ) ( u_flop2_0 CLK ) ( u_flop2_1 CLK ) ( u_lockup2 CLK ) ( u_flop3_0 CLK ) ( u_flop3_1 CLK ) ( u_lockup3 CLK ) ( u_flop4_0 CLK ) ( u_flop4_1 CLK ) ( u_lockup4 CLK ) ( u_flop5_0 CLK ) ( u_flop5_1 CLK ) ( u_lockup5 CLK ) ( u_flop6_0 CLK ) ( u_flop6_1 CLK ) ( u_lockup6 CLK ) ( u_flop7_0 CLK ) ( u_flop7_1 CLK ) ( u_lockup7 CLK ) + USE CLOCK
      + ROUTED M5 ( 50004 0 ) ( 50004 20000 ) VIA45
      NEW M4 ( 50004 20000 ) ( 60000 20000 ) ;
END NETS
END DESIGN
