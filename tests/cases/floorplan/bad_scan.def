# Hand-made placed floorplan for the floorplan check's own test: chain 7 clocked from clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2074080 1383480 ) ;
COMPONENTS 15 ;
    - u_hist1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1180800 ) N ;
    - u_hist0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_ring.u_bank1.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1279200 1035680 ) N ;
    - u_ring.u_bank0.u_sram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1279200 450950 ) FS ;
    - u_out.u_fifo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1279200 11340 ) FS ;
    - u_gate_lane.u_cell sg13g2_slgcp_1 + PLACED ( 1000320 1270080 ) N ;
    - scan_en_buf sg13g2_buf_4 + PLACED ( 1000320 600480 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 900000 650340 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 920160 650340 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 940320 650340 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 960480 650340 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 980640 650340 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 1000800 650340 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 1020960 650340 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 1041120 650340 ) N ;
END COMPONENTS
PINS 23 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 850080 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 950880 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 854880 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 955680 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 859680 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960480 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 864480 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 965280 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 869280 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 970080 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 874080 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 974880 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 878880 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 979680 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 883680 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 984480 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037040 1383120 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 1383120 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 920160 1383120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1100160 360 ) N ;
    - mod_data[0] + NET mod_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 600600 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2073720 300300 ) N ;
    - trig_in + NET trig_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2073720 880320 ) N ;
END PINS
NETS 21 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop3 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop4 SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( flop4 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop5 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop5 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop6 SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( flop6 Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop7 SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( flop7 Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_gate_lane.u_cell CLK ) + USE CLOCK ;
    - gclk ( u_gate_lane.u_cell GCLK ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_buf A ) + USE SIGNAL ;
    - scan_en_tree ( scan_en_buf X ) ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ( flop3 SCE ) ( flop4 SCE ) ( flop5 SCE ) ( flop6 SCE ) ( flop7 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
