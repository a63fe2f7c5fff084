# Placed layout that breaks every rule of the floorplan check, for its own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shingle_pg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 800000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 8000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 8000 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - g_lane\[0\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 300000 677440 ) N ;
    - g_lane\[0\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 796640 677440 ) FS ;
    - g_lane\[0\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 300000 3780 ) FS ;
    - g_lane\[0\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 796640 3780 ) FS ;
    - g_lane\[1\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1400000 677440 ) N ;
    - g_lane\[1\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1836640 677440 ) N ;
    - g_lane\[1\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1400000 3780 ) FS ;
    - g_lane\[1\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1836640 3780 ) FS ;
    - g_lane\[2\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2500000 677440 ) N ;
    - g_lane\[2\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2996640 677440 ) N ;
    - g_lane\[2\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2500000 3780 ) E ;
    - g_lane\[2\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2996640 3780 ) FS ;
    - span_register\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2000160 400680 ) N ;
    - span_register\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 2100000 400680 ) N ;
    - pixel_register\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2200320 400680 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 310080 660000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 100000 800000 ) S ;
    - span_data[0] + NET span_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 3000000 800000 ) S ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 200000 800000 ) S ;
    - pix_data[0] + NET pix_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 3500000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal2 ( -1500 0 ) ( 1500 3000 ) + FIXED ( 2000000 400000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 2000000 0 ) ( 2000000 800000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_en ( span_register\[0\]$_DFF_PP0_ SCE ) ( pixel_register\[0\]$_DFF_PP0_ SCE ) ;
    - scan_chain ( span_register\[0\]$_DFF_PP0_ SCD ) ;
    - clk ( PIN clk ) ( span_register\[0\]$_DFF_PP0_ CLK ) ( span_register\[1\]$_DFF_PP0_ CLK ) ( pixel_register\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
