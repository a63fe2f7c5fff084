// Netlist of a floorplan that keeps every rule of the floorplan check but utilization
module shingle_pg (clk, span_data, axi_arvalid, pix_data);
  input clk;
  input [0:0] span_data;
  output axi_arvalid;
  output [0:0] pix_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[0].u_lane.g_bank[0].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[0].u_lane.g_bank[1].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[0].u_lane.g_bank[2].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[0].u_lane.g_bank[3].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[1].u_lane.g_bank[0].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[1].u_lane.g_bank[1].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[1].u_lane.g_bank[2].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[1].u_lane.g_bank[3].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[2].u_lane.g_bank[0].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[2].u_lane.g_bank[1].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[2].u_lane.g_bank[2].u_bank.u_sram  ();
  RM_IHPSG13_1P_256x32_c2_bm_bist \g_lane[2].u_lane.g_bank[3].u_bank.u_sram  ();
  sg13g2_dfrbpq_1 \span_register[0]$_DFF_PP0_  (.CLK(clk), .D(span_data[0]));
  sg13g2_dfrbpq_1 \span_register[1]$_DFF_PP0_  (.CLK(clk), .D(span_data[0]));
  sg13g2_dfrbpq_1 \pixel_register[0]$_DFF_PP0_  (.CLK(clk), .Q(pix_data[0]));
  sg13g2_nand2_1 _100_ (.A(span_data[0]), .B(clk), .Y(axi_arvalid));
endmodule
