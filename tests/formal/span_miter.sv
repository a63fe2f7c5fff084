// Span input of the faster grade against the metal revision's, all inputs shared
module span_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        applied,
  input  logic        apply_busy,
  input  logic        span_valid,
  input  logic [63:0] span_data,
  input  logic        command_ready
);

  logic        metal_span_ready;
  logic        metal_span_accepted;
  logic        metal_command_valid;
  logic [11:0] metal_command_x;
  logic [11:0] metal_command_y;
  logic [11:0] metal_command_length;
  logic        metal_busy;

  logic        fast_span_ready;
  logic        fast_span_accepted;
  logic        fast_command_valid;
  logic [11:0] fast_command_x;
  logic [11:0] fast_command_y;
  logic [11:0] fast_command_length;
  logic        fast_busy;

  metal_span_input u_metal (
    .clk(clk),
    .rst_n(rst_n),
    .applied(applied),
    .apply_busy(apply_busy),
    .span_valid(span_valid),
    .span_ready(metal_span_ready),
    .span_data(span_data),
    .span_accepted(metal_span_accepted),
    .command_valid(metal_command_valid),
    .command_ready(command_ready),
    .command_x(metal_command_x),
    .command_y(metal_command_y),
    .command_length(metal_command_length),
    .busy(metal_busy)
  );

  fast_span_input u_fast (
    .clk(clk),
    .rst_n(rst_n),
    .applied(applied),
    .apply_busy(apply_busy),
    .span_valid(span_valid),
    .span_ready(fast_span_ready),
    .span_data(span_data),
    .span_accepted(fast_span_accepted),
    .command_valid(fast_command_valid),
    .command_ready(command_ready),
    .command_x(fast_command_x),
    .command_y(fast_command_y),
    .command_length(fast_command_length),
    .busy(fast_busy)
  );

  // Reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The walker reads the span's fields only while command_valid is high, so the fields are
  // compared in those cycles. Every other output is compared in every cycle.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (fast_span_ready == metal_span_ready);
    assert (fast_span_accepted == metal_span_accepted);
    assert (fast_command_valid == metal_command_valid);
    assert (fast_busy == metal_busy);
    if (metal_command_valid) begin
      assert (fast_command_x == metal_command_x);
      assert (fast_command_y == metal_command_y);
      assert (fast_command_length == metal_command_length);
    end
  end

endmodule
