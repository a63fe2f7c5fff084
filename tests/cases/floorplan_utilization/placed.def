# Placed layout that keeps every rule of the floorplan check but utilization, for its own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shingle_pg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 800000 ) ;
ROW ROW_0 CoreSite 2000160 400680 N DO 156 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - g_lane\[0\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 677440 ) N ;
    - g_lane\[0\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 596640 677440 ) N ;
    - g_lane\[0\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 3780 ) FS ;
    - g_lane\[0\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 596640 3780 ) FS ;
    - g_lane\[1\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1300000 677440 ) N ;
    - g_lane\[1\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1796640 677440 ) N ;
    - g_lane\[1\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1300000 3780 ) FS ;
    - g_lane\[1\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1796640 3780 ) FS ;
    - g_lane\[2\].u_lane.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2500000 677440 ) N ;
    - g_lane\[2\].u_lane.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2996640 677440 ) N ;
    - g_lane\[2\].u_lane.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2500000 3780 ) FS ;
    - g_lane\[2\].u_lane.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2996640 3780 ) FS ;
    - span_register\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2000160 400680 ) N ;
    - span_register\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2016960 400680 ) N ;
    - pixel_register\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2033760 400680 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 2050560 400680 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1756640 800000 ) S ;
    - span_data[0] + NET span_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1766640 800000 ) S ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 0 ) ( 100 400 ) + PLACED ( 0 400000 ) E ;
    - pix_data[0] + NET pix_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 556640 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal1 ( -1500 0 ) ( 1500 3000 ) + FIXED ( 2000000 400000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 2000000 0 ) ( 2000000 800000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_en ( span_register\[0\]$_DFF_PP0_ SCE ) ( span_register\[1\]$_DFF_PP0_ SCE ) ( pixel_register\[0\]$_DFF_PP0_ SCE ) ;
    - scan_in ( span_register\[0\]$_DFF_PP0_ SCD ) ;
    - scan_chain ( span_register\[1\]$_DFF_PP0_ SCD ) ( span_register\[0\]$_DFF_PP0_ Q ) ;
    - pixel_scan ( pixel_register\[0\]$_DFF_PP0_ SCD ) ( span_register\[1\]$_DFF_PP0_ Q ) ;
    - clk ( PIN clk ) ( span_register\[0\]$_DFF_PP0_ CLK ) ( span_register\[1\]$_DFF_PP0_ CLK ) ( pixel_register\[0\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
