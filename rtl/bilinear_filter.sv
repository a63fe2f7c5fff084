// Bilinear blend of a premultiplied texel quad, three stages (S10b, S11 and S12).
// The quad and its fractions are registered at the filter's input first, because they come from
// the bank capture on the far side of the lane. Each channel is then blended along x into h0 and
// h1 and along y in the last stage, out = (h0 * (256 - fy) + h1 * fy + 32768) >> 16. A lane
// without a pixel in the group passes its valid flag on but leaves its data registers unclocked.

module bilinear_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_pixel,
  input  logic [31:0] texel00,
  input  logic [31:0] texel10,
  input  logic [31:0] texel01,
  input  logic [31:0] texel11,
  input  logic [7:0]  frac_x,
  input  logic [7:0]  frac_y,
  output logic        out_valid,
  output logic        out_pixel,
  output logic [31:0] out_color
);

  logic             quad_valid;
  logic             quad_pixel;
  logic             quad_clk;
  logic [31:0]      quad00;
  logic [31:0]      quad10;
  logic [31:0]      quad01;
  logic [31:0]      quad11;
  logic [7:0]       quad_frac_x;
  logic [7:0]       quad_frac_y;
  logic             blend_valid;
  logic             blend_pixel;
  logic             blend_clk;
  logic             color_clk;
  logic [8:0]       weight_x;
  logic [8:0]       weight_y;
  logic [3:0][15:0] row0;
  logic [3:0][15:0] row1;
  logic [3:0][15:0] blend_row0;
  logic [3:0][15:0] blend_row1;
  logic [7:0]       blend_frac_y;
  logic [3:0][24:0] column;
  logic [31:0]      color;

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_pixel <= 1'b0;
      blend_valid <= 1'b0;
      blend_pixel <= 1'b0;
      out_valid <= 1'b0;
      out_pixel <= 1'b0;
    end else begin
      quad_valid <= in_valid;
      quad_pixel <= in_valid & in_pixel;
      blend_valid <= quad_valid;
      blend_pixel <= quad_pixel;
      out_valid <= blend_valid;
      out_pixel <= blend_pixel;
    end
  end

  // Clock gates
  clock_gate u_quad_gate (
    .clk(clk),
    .enable(in_valid & in_pixel),
    .test_enable(scan_en),
    .gated_clk(quad_clk)
  );

  clock_gate u_blend_gate (
    .clk(clk),
    .enable(quad_pixel),
    .test_enable(scan_en),
    .gated_clk(blend_clk)
  );

  clock_gate u_color_gate (
    .clk(clk),
    .enable(blend_pixel),
    .test_enable(scan_en),
    .gated_clk(color_clk)
  );

  // Input registers
  always_ff @(posedge quad_clk) begin
    quad00 <= texel00;
    quad10 <= texel10;
    quad01 <= texel01;
    quad11 <= texel11;
    quad_frac_x <= frac_x;
    quad_frac_y <= frac_y;
  end

  // Horizontal blend
  assign weight_x = 9'd256 - 9'(quad_frac_x);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row0[c] = 16'(quad00[8*c +: 8] * weight_x + quad10[8*c +: 8] * quad_frac_x);
      row1[c] = 16'(quad01[8*c +: 8] * weight_x + quad11[8*c +: 8] * quad_frac_x);
    end
  end

  always_ff @(posedge blend_clk) begin
    blend_row0 <= row0;
    blend_row1 <= row1;
    blend_frac_y <= quad_frac_y;
  end

  // Vertical blend and rounding
  assign weight_y = 9'd256 - 9'(blend_frac_y);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column[c] = 25'(blend_row0[c] * weight_y) + 25'(blend_row1[c] * blend_frac_y) + 25'd32768;
      color[8*c +: 8] = column[c][23:16];
    end
  end

  always_ff @(posedge color_clk) begin
    out_color <= color;
  end

endmodule
