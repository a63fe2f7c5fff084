// Coordinate of one axis for each pixel of a group (stages S5, S5b and the choice in S6).
// The accumulator holds the group's first pixel, reduced into [0, P) for wrap and mirror and
// exact for clamp. Pixel k adds step k-1 ((k * A) mod P, or k * A for clamp), and the accumulator
// moves on by the last step with one conditional subtract of P. S5b registers each pixel's sum,
// the sum less P and the clamp limit tests, and the choice between them follows in S6. Clamp
// saturates every pixel on its own to [-1, N] before narrowing to s15.8, so a span that starts
// outside the texture still reaches the edge at the right pixel.

module walker_step #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          load,
  input  logic                          advance,
  input  logic                          enable,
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
  logic               [37:0] next_start;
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

  // Accumulator
  assign next_start = (clamp | wrapped[LANES][38]) ? sum[LANES][37:0] : wrapped[LANES][37:0];

  always_ff @(posedge clk) begin
    if (load) begin
      accumulator <= start;
    end else if (advance) begin
      accumulator <= signed'(next_start);
    end
  end

  // S5b sums and tests, the choice in S6
  for (genvar k = 0; k < LANES; k++) begin : g_pixel
    logic [23:0] sum_q;
    logic        below_q;
    logic        above_q;
    logic [23:0] choice;

    always_ff @(posedge clk) begin
      if (enable) begin
        sum_q <= sum[k][31:8];
        below_q <= clamp & below[k][38];
        above_q <= clamp & above[k][38];
      end
    end

    // The first pixel is the accumulator itself, which is already reduced
    if (k == 0) begin : g_first
      assign choice = sum_q;
    end else begin : g_next
      logic [23:0] wrapped_q;
      logic        wrap_q;

      always_ff @(posedge clk) begin
        if (enable) begin
          wrapped_q <= wrapped[k][31:8];
          wrap_q <= ~clamp & ~wrapped[k][38];
        end
      end

      assign choice = wrap_q ? wrapped_q : sum_q;
    end

    // Saturation and narrowing
    always_comb begin
      if (below_q) begin
        coordinate[k] = 24'hffff00;
      end else if (above_q) begin
        coordinate[k] = {4'd0, limit, 8'd0};
      end else begin
        coordinate[k] = choice;
      end
    end
  end

endmodule
