// Shingle-PG pattern paint generator, one flat block

module shingle_pg #(
  parameter int LANES = 3,
  parameter logic [5:0] NODE_ID = 6'h21
) (
  // Paint clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Span input, north
  input  logic                  span_valid,
  output logic                  span_ready,
  input  logic [63:0]           span_data,

  // Pixel output, south
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [LANES-1:0]      pix_mask,
  output logic [32*LANES-1:0]   pix_data,

  // AXI4 read master, west
  output logic [2:0]            axi_arid,
  output logic [31:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [2:0]            axi_rid,
  input  logic [63:0]           axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // Register ring, east
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [47:0]           ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [47:0]           ring_out_data,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
