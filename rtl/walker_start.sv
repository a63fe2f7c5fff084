// Exact start coordinate of a span on one axis (stages S1 and S2).
// S1 forms each product as two 6 x 24 bit partial products, of the low and the high half of the
// screen coordinate, and S2 adds the four of them with the offset in one sum.

module walker_start (
  input  logic               clk,
  input  logic               load_product,
  input  logic               load_sum,
  input  logic signed [23:0] coefficient_x,
  input  logic signed [23:0] coefficient_y,
  input  logic signed [31:0] offset,
  input  logic        [11:0] x,
  input  logic        [11:0] y,
  output logic signed [37:0] start
);

  logic signed [29:0] product_x_low;
  logic signed [29:0] product_x_high;
  logic signed [29:0] product_y_low;
  logic signed [29:0] product_y_high;
  logic signed [37:0] sum;

  // S1 partial products
  always_ff @(posedge clk) begin
    if (load_product) begin
      product_x_low <= coefficient_x * $signed({1'b0, x[5:0]});
      product_x_high <= coefficient_x * $signed({1'b0, x[11:6]});
      product_y_low <= coefficient_y * $signed({1'b0, y[5:0]});
      product_y_high <= coefficient_y * $signed({1'b0, y[11:6]});
    end
  end

  // S2 sum, moved to texel centres by half a texel
  assign sum = 38'(product_x_low) + (38'(product_x_high) <<< 6)
             + 38'(product_y_low) + (38'(product_y_high) <<< 6)
             + 38'(offset) - 38'sd32768;

  always_ff @(posedge clk) begin
    if (load_sum) begin
      start <= sum;
    end
  end

endmodule
