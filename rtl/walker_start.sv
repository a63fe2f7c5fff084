// Exact start coordinate of a span on one axis (stages S1 and S2)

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

  logic signed [35:0] product_x;
  logic signed [35:0] product_y;
  logic signed [37:0] sum;

  // S1 products
  always_ff @(posedge clk) begin
    if (load_product) begin
      product_x <= coefficient_x * $signed({1'b0, x});
      product_y <= coefficient_y * $signed({1'b0, y});
    end
  end

  // S2 sum, moved to texel centres by half a texel
  assign sum = 38'(product_x) + 38'(product_y) + 38'(offset) - 38'sd32768;

  always_ff @(posedge clk) begin
    if (load_sum) begin
      start <= sum;
    end
  end

endmodule
