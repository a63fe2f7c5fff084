// Coordinate of one axis for each pixel of a group (stage S5).
// The accumulator holds the group's first pixel, reduced into [0, P) for wrap and mirror and
// exact for clamp. Pixel k adds step k-1 ((k * A) mod P, or k * A for clamp) with one conditional
// subtract of P, and the accumulator moves on by the last step. Clamp saturates every pixel on
// its own to [-1, N] before narrowing to s15.8, so a span that starts outside the texture still
// reaches the edge at the right pixel.

module walker_step #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          load,
  input  logic                          advance,
  input  logic                          clamp,
  input  logic signed [37:0]            start,
  input  logic        [12:0]            modulus,
  input  logic        [11:0]            limit,
  input  logic        [LANES-1:0][27:0] step,
  output logic        [LANES-1:0][23:0] coordinate
);

  logic signed [37:0]          accumulator;
  logic        [LANES:0][38:0] addend;
  logic        [LANES:0][38:0] sum;
  logic        [LANES:0][38:0] wrapped;
  logic        [LANES:0][38:0] below;
  logic        [LANES:0][38:0] above;
  logic        [LANES:0][37:0] pixel;
  logic               [38:0] period;
  logic               [38:0] upper;

  assign period = 39'({modulus, 16'd0});
  assign upper = 39'({limit, 16'd0});

  // Pixels of the group, plus the next group's first pixel
  always_comb begin
    addend[0] = '0;
    for (int k = 1; k <= LANES; k++) begin
      if (clamp) begin
        addend[k] = 39'(signed'(step[k-1]));
      end else begin
        addend[k] = 39'(step[k-1]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      sum[k] = 39'(accumulator) + addend[k];
      wrapped[k] = 39'(accumulator) + addend[k] - period;
      below[k] = 39'(accumulator) + addend[k] + 39'd65536;
      above[k] = upper - 39'(accumulator) - addend[k];
    end
  end

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      if (clamp | wrapped[k][38] | (k == 0)) begin
        pixel[k] = sum[k][37:0];
      end else begin
        pixel[k] = wrapped[k][37:0];
      end
    end
  end

  // Saturate and narrow
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (clamp & below[k][38]) begin
        coordinate[k] = 24'hffff00;
      end else if (clamp & above[k][38]) begin
        coordinate[k] = {4'd0, limit, 8'd0};
      end else begin
        coordinate[k] = pixel[k][31:8];
      end
    end
  end

  // Accumulator
  always_ff @(posedge clk) begin
    if (load) begin
      accumulator <= start;
    end else if (advance) begin
      accumulator <= signed'(pixel[LANES]);
    end
  end

endmodule
