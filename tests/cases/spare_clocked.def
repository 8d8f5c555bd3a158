# ============================================================================
# spare_clocked.def
# Sixteen one-flop chains and a spare flop clocked by clk
# ============================================================================

# Written by spare_clocked.py in this folder, so edit that and run it again.
# Every chain is whole and on its clock. Spare flop0 still has its clock on
# its group's tie net, while flop1 has its clock on clk as a fix would, has
# its other pins still tied and is in no chain, so the chain check must
# fail on flop1 alone.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202770 136080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 3675 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 FS DO 3675 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 3675 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - u_ctrl.count_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 2160 ) FS ;
    - u_ctrl.count_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 2430 ) N ;
    - u_ctrl.count_q\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 2700 ) FS ;
    - u_ctrl.count_q\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 2970 ) N ;
    - u_ctrl.count_q\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 3240 ) FS ;
    - u_ctrl.count_q\[5\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 3510 ) N ;
    - u_ctrl.count_q\[6\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 3780 ) FS ;
    - u_ctrl.count_q\[7\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 4050 ) N ;
    - u_ctrl.count_q\[8\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 4320 ) FS ;
    - u_ctrl.count_q\[9\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 4590 ) N ;
    - u_ctrl.count_q\[10\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 4860 ) FS ;
    - u_ctrl.count_q\[11\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 5130 ) N ;
    - u_ctrl.count_q\[12\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 5400 ) FS ;
    - u_ctrl.count_q\[13\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 5670 ) N ;
    - u_ctrl.count_q\[14\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 5940 ) FS ;
    - u_apb.ready_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20088 6210 ) N ;
    - spare_state_0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 60048 2160 ) FS ;
    - spare_state_0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 61668 2160 ) FS ;
    - spare_state_0_gate ICGx1_ASAP7_75t_L + FIXED ( 63288 2160 ) FS ;
    - spare_state_0_tielo TIELOx1_ASAP7_75t_L + FIXED ( 64908 2160 ) FS ;
    - spare_state_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 66528 2160 ) FS ;
    - spare_state_0_buf2 BUFx2_ASAP7_75t_L + FIXED ( 68148 2160 ) FS ;
    - spare_state_0_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 69768 2160 ) FS ;
    - spare_state_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 71388 2160 ) FS ;
    - spare_state_0_buf4 BUFx4_ASAP7_75t_L + FIXED ( 73008 2160 ) FS ;
    - spare_state_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 74628 2160 ) FS ;
    - spare_state_0_nand2x2 NAND2x2_ASAP7_75t_L + FIXED ( 76248 2160 ) FS ;
    - spare_state_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 77868 2160 ) FS ;
    - spare_state_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 79488 2160 ) FS ;
    - spare_state_0_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 81108 2160 ) FS ;
    - spare_state_0_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 82728 2160 ) FS ;
    - spare_state_0_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 84348 2160 ) FS ;
    - spare_state_0_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 85968 2160 ) FS ;
END COMPONENTS
PINS 34 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 2268 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 2700 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 3132 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 3564 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 3996 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 4428 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 4860 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 5292 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 5724 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 6156 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 6588 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 7020 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 7452 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 7884 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 8316 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 8748 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 9180 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 9612 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 10044 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 10476 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 10908 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 11340 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 11772 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12204 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12636 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 13068 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 13500 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 13932 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 14364 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 14796 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 15228 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 15660 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 16092 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 16524 42 ) N ;
END PINS
NETS 35 ;
    - clk
      ( PIN clk )
      ( u_ctrl.count_q\[0\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[1\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[2\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[3\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[4\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[5\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[6\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[7\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[8\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[9\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[10\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[11\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[12\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[13\]$_SDFF_PP0_ CLK )
      ( u_ctrl.count_q\[14\]$_SDFF_PP0_ CLK )
      ( spare_state_0_flop1 CLK ) + USE SIGNAL ;
    - pclk
      ( PIN pclk )
      ( u_apb.ready_q$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_in[0]
      ( PIN scan_in[0] )
      ( u_ctrl.count_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[0]
      ( u_ctrl.count_q\[0\]$_SDFF_PP0_ QN )
      ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1]
      ( PIN scan_in[1] )
      ( u_ctrl.count_q\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[1]
      ( u_ctrl.count_q\[1\]$_SDFF_PP0_ QN )
      ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2]
      ( PIN scan_in[2] )
      ( u_ctrl.count_q\[2\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[2]
      ( u_ctrl.count_q\[2\]$_SDFF_PP0_ QN )
      ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3]
      ( PIN scan_in[3] )
      ( u_ctrl.count_q\[3\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[3]
      ( u_ctrl.count_q\[3\]$_SDFF_PP0_ QN )
      ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4]
      ( PIN scan_in[4] )
      ( u_ctrl.count_q\[4\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[4]
      ( u_ctrl.count_q\[4\]$_SDFF_PP0_ QN )
      ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5]
      ( PIN scan_in[5] )
      ( u_ctrl.count_q\[5\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[5]
      ( u_ctrl.count_q\[5\]$_SDFF_PP0_ QN )
      ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6]
      ( PIN scan_in[6] )
      ( u_ctrl.count_q\[6\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[6]
      ( u_ctrl.count_q\[6\]$_SDFF_PP0_ QN )
      ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7]
      ( PIN scan_in[7] )
      ( u_ctrl.count_q\[7\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[7]
      ( u_ctrl.count_q\[7\]$_SDFF_PP0_ QN )
      ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8]
      ( PIN scan_in[8] )
      ( u_ctrl.count_q\[8\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[8]
      ( u_ctrl.count_q\[8\]$_SDFF_PP0_ QN )
      ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9]
      ( PIN scan_in[9] )
      ( u_ctrl.count_q\[9\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[9]
      ( u_ctrl.count_q\[9\]$_SDFF_PP0_ QN )
      ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10]
      ( PIN scan_in[10] )
      ( u_ctrl.count_q\[10\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[10]
      ( u_ctrl.count_q\[10\]$_SDFF_PP0_ QN )
      ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11]
      ( PIN scan_in[11] )
      ( u_ctrl.count_q\[11\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[11]
      ( u_ctrl.count_q\[11\]$_SDFF_PP0_ QN )
      ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12]
      ( PIN scan_in[12] )
      ( u_ctrl.count_q\[12\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[12]
      ( u_ctrl.count_q\[12\]$_SDFF_PP0_ QN )
      ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13]
      ( PIN scan_in[13] )
      ( u_ctrl.count_q\[13\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[13]
      ( u_ctrl.count_q\[13\]$_SDFF_PP0_ QN )
      ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14]
      ( PIN scan_in[14] )
      ( u_ctrl.count_q\[14\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[14]
      ( u_ctrl.count_q\[14\]$_SDFF_PP0_ QN )
      ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15]
      ( PIN scan_in[15] )
      ( u_apb.ready_q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[15]
      ( u_apb.ready_q$_SDFF_PP0_ QN )
      ( PIN scan_out[15] ) + USE SIGNAL ;
    - spare_state_0_low
      ( spare_state_0_tielo L )
      ( spare_state_0_flop0 CLK )
      ( spare_state_0_flop0 D )
      ( spare_state_0_flop0 SE )
      ( spare_state_0_flop0 SI )
      ( spare_state_0_flop1 D )
      ( spare_state_0_flop1 SE )
      ( spare_state_0_flop1 SI )
      ( spare_state_0_gate CLK )
      ( spare_state_0_gate ENA )
      ( spare_state_0_gate SE )
      ( spare_state_0_inv0 A )
      ( spare_state_0_buf2 A )
      ( spare_state_0_inv1 A )
      ( spare_state_0_buf4 A )
      ( spare_state_0_nand2 A )
      ( spare_state_0_nand2 B )
      ( spare_state_0_nand2x2 A )
      ( spare_state_0_nand2x2 B )
      ( spare_state_0_nor0 A )
      ( spare_state_0_nor0 B )
      ( spare_state_0_nor1 A )
      ( spare_state_0_nor1 B )
      ( spare_state_0_nand3 A )
      ( spare_state_0_nand3 B )
      ( spare_state_0_nand3 C )
      ( spare_state_0_aoi22 A1 )
      ( spare_state_0_aoi22 A2 )
      ( spare_state_0_aoi22 B1 )
      ( spare_state_0_aoi22 B2 )
      ( spare_state_0_oai22 A1 )
      ( spare_state_0_oai22 A2 )
      ( spare_state_0_oai22 B1 )
      ( spare_state_0_oai22 B2 )
      ( spare_state_0_xor2 A )
      ( spare_state_0_xor2 B ) + USE SIGNAL ;
END NETS
END DESIGN
