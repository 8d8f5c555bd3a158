# Faulty placement for the floorplan check: tile 2 is unflipped, tiles 3 and 7
# are off the east edge, rows run under the tiles, a visibility pin is on the
# south edge, pclk is nearest the southwest corner, only chain 0 of the
# sixteen is stitched, through a pclk flop, lane 0 lies south of the state
# file and lane 1 north of it, and the one spare group, in the state file's
# fence, has no XOR2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210492 142560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3818 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3818 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 140130 FS DO 3818 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - g_tile\[0\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 105292 98400 ) FN ;
    - g_tile\[1\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 140012 98400 ) N ;
    - g_tile\[2\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 156732 98400 ) N ;
    - g_tile\[3\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 189000 98400 ) N ;
    - g_tile\[4\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 105292 2160 ) FN ;
    - g_tile\[5\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 140012 2160 ) N ;
    - g_tile\[6\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 156732 2160 ) FN ;
    - g_tile\[7\].u_tile.u_sram.u_macro fakeram_256x64 + FIXED ( 191452 2160 ) N ;
    - u_reset_sync.stage1_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 60000 ) N ;
    - u_reset_sync.stage2_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4350 60000 ) N ;
    - u_apb.req_q$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 5700 60000 ) N ;
    - u_state_file.g_entry\[0\].p0_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - u_state_file._0001_ INVx2_ASAP7_75t_L + PLACED ( 61350 60000 ) N ;
    - scan_en_root BUFx12f_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;
    - g_lane\[0\].u_lane._0001_ INVx2_ASAP7_75t_L + PLACED ( 80000 20000 ) N ;
    - g_lane\[1\].u_lane._0001_ INVx2_ASAP7_75t_L + PLACED ( 80000 120000 ) N ;
    - spare_state_0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 60000 65400 ) N ;
    - spare_state_0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 61350 65400 ) N ;
    - spare_state_0_gate ICGx1_ASAP7_75t_L + FIXED ( 62700 65400 ) N ;
    - spare_state_0_tielo TIELOx1_ASAP7_75t_L + FIXED ( 63972 65400 ) N ;
    - spare_state_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 64134 65400 ) N ;
    - spare_state_0_buf2 BUFx2_ASAP7_75t_L + FIXED ( 64296 65400 ) N ;
    - spare_state_0_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 60000 65670 ) FS ;
    - spare_state_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 60540 65670 ) FS ;
    - spare_state_0_buf4 BUFx4_ASAP7_75t_L + FIXED ( 61080 65670 ) FS ;
    - spare_state_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 61620 65670 ) FS ;
    - spare_state_0_nand2x2 NAND2x2_ASAP7_75t_L + FIXED ( 62160 65670 ) FS ;
    - spare_state_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 62700 65670 ) FS ;
    - spare_state_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 63240 65670 ) FS ;
    - spare_state_0_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 63780 65670 ) FS ;
    - spare_state_0_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 64320 65670 ) FS ;
    - spare_state_0_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 64860 65670 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 3036 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 2268 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 4956 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 5148 42 ) N ;
    - s_axis_vis_tdata[0] + NET s_axis_vis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 30012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 5340 42 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_reset_sync.stage1_q$_DFF_P_ CLK ) ( u_reset_sync.stage2_q$_DFF_P_ CLK )
      ( u_state_file.g_entry\[0\].p0_q\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_apb.req_q$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reset_sync.stage1_q$_DFF_P_ SI ) + USE SIGNAL ;
    - sync_q1 ( u_reset_sync.stage1_q$_DFF_P_ QN ) ( u_reset_sync.stage2_q$_DFF_P_ D ) ( u_reset_sync.stage2_q$_DFF_P_ SI ) + USE SIGNAL ;
    - sync_q2 ( u_reset_sync.stage2_q$_DFF_P_ QN ) ( u_apb.req_q$_DFFE_PP_ SI ) + USE SIGNAL ;
    - req ( u_apb.req_q$_DFFE_PP_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_root A ) + USE SIGNAL ;
    - spare_state_0_low ( spare_state_0_tielo L ) ( spare_state_0_flop0 CLK ) ( spare_state_0_flop1 CLK )
      ( spare_state_0_gate CLK ) + USE SIGNAL ;
END NETS
END DESIGN
