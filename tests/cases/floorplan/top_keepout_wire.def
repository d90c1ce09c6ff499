# =============================================================================
# top_keepout_wire.def : top with an M7 wire in the keep-out
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 556000 218000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 10296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 217620 N DO 10296 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_bank0 nmc_bank + FIXED ( 46016 22680 ) N ;
    - u_bank1 nmc_bank + FIXED ( 162992 22680 ) N ;
    - u_bank2 nmc_bank + FIXED ( 279968 22680 ) N ;
    - u_bank3 nmc_bank + FIXED ( 396944 22680 ) N ;
    - u_spill0 fakeram7_256x32 + FIXED ( 31640 6816 ) N ;
    - u_spill1 fakeram7_256x32 + FIXED ( 31640 61440 ) N ;
    - u_spill2 fakeram7_256x32 + FIXED ( 31640 116064 ) N ;
    - u_spill3 fakeram7_256x32 + FIXED ( 31640 170688 ) N ;
    - u_top_flop0_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 8000 ) N ;
    - u_top_flop0_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 8000 ) N ;
    - u_top_flop1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 9000 ) N ;
    - u_top_flop1_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 9000 ) N ;
    - u_top_flop2_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_top_flop2_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 10000 ) N ;
    - u_top_flop3_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 11000 ) N ;
    - u_top_flop3_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 11000 ) N ;
    - u_top_flop4_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 12000 ) N ;
    - u_top_flop4_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 12000 ) N ;
    - u_top_flop5_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 13000 ) N ;
    - u_top_flop5_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 13000 ) N ;
    - u_top_flop6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 14000 ) N ;
    - u_top_flop6_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 14000 ) N ;
    - u_top_flop7_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 15000 ) N ;
    - u_top_flop7_1 SDFHx1_ASAP7_75t_R + PLACED ( 26000 15000 ) N ;
END COMPONENTS
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 80000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 61000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 81000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 62000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 82000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 63000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 83000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 64000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 84000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 65000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 85000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 66000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 86000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 67000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 87000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 278004 42 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 278004 217958 ) N ;
    - spill_valid[0] + NET spill_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555958 120000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M2 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M3 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M4 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M5 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M6 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - LAYER M7 RECT ( 526000 188000 ) ( 556000 218000 ) ;
    - PLACEMENT RECT ( 526000 188000 ) ( 556000 218000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 6048 0 ) ( 6048 218000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 200000 ) ( 556000 200000 ) ;
END SPECIALNETS
NETS 57 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank3 scan_in[0] ) + USE SIGNAL ;
    - bank_scan3_0 ( u_bank3 scan_out[0] ) ( u_bank2 scan_in[0] ) + USE SIGNAL ;
    - bank_scan2_0 ( u_bank2 scan_out[0] ) ( u_bank1 scan_in[0] ) + USE SIGNAL ;
    - bank_scan1_0 ( u_bank1 scan_out[0] ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - bank_scan0_0 ( u_bank0 scan_out[0] ) ( u_top_flop0_0 SI ) + USE SIGNAL ;
    - top_scan0 ( u_top_flop0_0 QN ) ( u_top_flop0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_top_flop0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_bank3 scan_in[1] ) + USE SIGNAL ;
    - bank_scan3_1 ( u_bank3 scan_out[1] ) ( u_bank2 scan_in[1] ) + USE SIGNAL ;
    - bank_scan2_1 ( u_bank2 scan_out[1] ) ( u_bank1 scan_in[1] ) + USE SIGNAL ;
    - bank_scan1_1 ( u_bank1 scan_out[1] ) ( u_bank0 scan_in[1] ) + USE SIGNAL ;
    - bank_scan0_1 ( u_bank0 scan_out[1] ) ( u_top_flop1_0 SI ) + USE SIGNAL ;
    - top_scan1 ( u_top_flop1_0 QN ) ( u_top_flop1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_top_flop1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_bank3 scan_in[2] ) + USE SIGNAL ;
    - bank_scan3_2 ( u_bank3 scan_out[2] ) ( u_bank2 scan_in[2] ) + USE SIGNAL ;
    - bank_scan2_2 ( u_bank2 scan_out[2] ) ( u_bank1 scan_in[2] ) + USE SIGNAL ;
    - bank_scan1_2 ( u_bank1 scan_out[2] ) ( u_bank0 scan_in[2] ) + USE SIGNAL ;
    - bank_scan0_2 ( u_bank0 scan_out[2] ) ( u_top_flop2_0 SI ) + USE SIGNAL ;
    - top_scan2 ( u_top_flop2_0 QN ) ( u_top_flop2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_top_flop2_1 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_bank3 scan_in[3] ) + USE SIGNAL ;
    - bank_scan3_3 ( u_bank3 scan_out[3] ) ( u_bank2 scan_in[3] ) + USE SIGNAL ;
    - bank_scan2_3 ( u_bank2 scan_out[3] ) ( u_bank1 scan_in[3] ) + USE SIGNAL ;
    - bank_scan1_3 ( u_bank1 scan_out[3] ) ( u_bank0 scan_in[3] ) + USE SIGNAL ;
    - bank_scan0_3 ( u_bank0 scan_out[3] ) ( u_top_flop3_0 SI ) + USE SIGNAL ;
    - top_scan3 ( u_top_flop3_0 QN ) ( u_top_flop3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_top_flop3_1 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_bank3 scan_in[4] ) + USE SIGNAL ;
    - bank_scan3_4 ( u_bank3 scan_out[4] ) ( u_bank2 scan_in[4] ) + USE SIGNAL ;
    - bank_scan2_4 ( u_bank2 scan_out[4] ) ( u_bank1 scan_in[4] ) + USE SIGNAL ;
    - bank_scan1_4 ( u_bank1 scan_out[4] ) ( u_bank0 scan_in[4] ) + USE SIGNAL ;
    - bank_scan0_4 ( u_bank0 scan_out[4] ) ( u_top_flop4_0 SI ) + USE SIGNAL ;
    - top_scan4 ( u_top_flop4_0 QN ) ( u_top_flop4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_top_flop4_1 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_bank3 scan_in[5] ) + USE SIGNAL ;
    - bank_scan3_5 ( u_bank3 scan_out[5] ) ( u_bank2 scan_in[5] ) + USE SIGNAL ;
    - bank_scan2_5 ( u_bank2 scan_out[5] ) ( u_bank1 scan_in[5] ) + USE SIGNAL ;
    - bank_scan1_5 ( u_bank1 scan_out[5] ) ( u_bank0 scan_in[5] ) + USE SIGNAL ;
    - bank_scan0_5 ( u_bank0 scan_out[5] ) ( u_top_flop5_0 SI ) + USE SIGNAL ;
    - top_scan5 ( u_top_flop5_0 QN ) ( u_top_flop5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_top_flop5_1 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_bank3 scan_in[6] ) + USE SIGNAL ;
    - bank_scan3_6 ( u_bank3 scan_out[6] ) ( u_bank2 scan_in[6] ) + USE SIGNAL ;
    - bank_scan2_6 ( u_bank2 scan_out[6] ) ( u_bank1 scan_in[6] ) + USE SIGNAL ;
    - bank_scan1_6 ( u_bank1 scan_out[6] ) ( u_bank0 scan_in[6] ) + USE SIGNAL ;
    - bank_scan0_6 ( u_bank0 scan_out[6] ) ( u_top_flop6_0 SI ) + USE SIGNAL ;
    - top_scan6 ( u_top_flop6_0 QN ) ( u_top_flop6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_top_flop6_1 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_bank3 scan_in[7] ) + USE SIGNAL ;
    - bank_scan3_7 ( u_bank3 scan_out[7] ) ( u_bank2 scan_in[7] ) + USE SIGNAL ;
    - bank_scan2_7 ( u_bank2 scan_out[7] ) ( u_bank1 scan_in[7] ) + USE SIGNAL ;
    - bank_scan1_7 ( u_bank1 scan_out[7] ) ( u_bank0 scan_in[7] ) + USE SIGNAL ;
    - bank_scan0_7 ( u_bank0 scan_out[7] ) ( u_top_flop7_0 SI ) + USE SIGNAL ;
    - top_scan7 ( u_top_flop7_0 QN ) ( u_top_flop7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_top_flop7_1 QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_bank0 clk ) + USE CLOCK
      + ROUTED M5 ( 278004 0 ) ( 278004 10000 )
      NEW M7 ( 530000 150000 ) ( 530000 210000 ) ;
END NETS
END DESIGN
