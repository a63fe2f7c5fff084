// Span walker (stages S1 to S5b): turns span commands into groups of LANES texture coordinates.
// Each axis computes its exact start in S1-S2, reduces it modulo P in S3-S4, steps it in S5 and
// registers the group's sums in S5b, which moves with the group register of S6.
// S1 to S4 form a stalling pipeline that holds the next span while S5 steps the current one, and
// S5 loads the next span on the edge that issues the last group, so spans follow without a gap.
// Spans of length zero, and every span while the configuration is in error, are taken and dropped.

module span_walker #(
  parameter int LANES = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  shingle_pg_pkg::config_t            cfg,
  input  logic        [1:0][20:0]            reciprocal,
  input  logic        [1:0][LANES-1:0][27:0] step,
  input  logic                               command_valid,
  output logic                               command_ready,
  input  logic        [11:0]                 command_x,
  input  logic        [11:0]                 command_y,
  input  logic        [11:0]                 command_length,
  input  logic                               hold,
  output logic                               next_valid,
  output logic        [LANES-1:0]            next_mask,
  output logic        [LANES-1:0][23:0]      next_u,
  output logic        [LANES-1:0][23:0]      next_v,
  output logic                               busy
);

  import shingle_pg_pkg::*;

  logic        [4:1]  stage_valid;
  logic        [4:1]  stage_ready;
  logic        [11:0] product_length;
  logic        [11:0] sum_length;
  logic        [11:0] quotient_length;
  logic        [11:0] remainder_length;
  logic        [11:0] remaining;
  logic               group_valid;
  logic               sums_valid;
  logic        [LANES-1:0] sums_mask;
  logic        [LANES-1:0] group_mask;
  logic               last_group;
  logic               take_span;
  logic               advance_group;
  logic               command_paints;
  logic        [4:1]  stage_load;
  logic               span_load;
  logic        [1:0]  clamp;
  logic        [1:0][12:0] modulus;
  logic        [1:0][11:0] limit;
  logic        [1:0][37:0] start;
  logic        [1:0][37:0] reduced;
  logic        [1:0][LANES-1:0][23:0] coordinate;

  // Axis settings
  assign clamp[0] = (cfg.wrap_u == WRAP_CLAMP);
  assign clamp[1] = (cfg.wrap_v == WRAP_CLAMP);
  assign modulus[0] = (cfg.wrap_u == WRAP_MIRROR) ? {cfg.width, 1'b0} : {1'b0, cfg.width};
  assign modulus[1] = (cfg.wrap_v == WRAP_MIRROR) ? {cfg.height, 1'b0} : {1'b0, cfg.height};
  assign limit[0] = cfg.width;
  assign limit[1] = cfg.height;

  // Group issue
  assign last_group = (remaining <= 12'(LANES));
  assign advance_group = ~hold & group_valid & ~last_group;
  assign take_span = ~hold & (~group_valid | last_group);

  // Stalling start pipeline
  assign stage_ready[4] = ~stage_valid[4] | take_span;
  assign stage_ready[3] = ~stage_valid[3] | stage_ready[4];
  assign stage_ready[2] = ~stage_valid[2] | stage_ready[3];
  assign stage_ready[1] = ~stage_valid[1] | stage_ready[2];
  assign command_ready = stage_ready[1];
  assign command_paints = (command_length != 12'd0) & ~cfg.error;

  // Data registers load only behind a valid span
  assign stage_load[1] = stage_ready[1] & command_valid & command_paints;
  assign stage_load[2] = stage_ready[2] & stage_valid[1];
  assign stage_load[3] = stage_ready[3] & stage_valid[2];
  assign stage_load[4] = stage_ready[4] & stage_valid[3];
  assign span_load = take_span & stage_valid[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      group_valid <= 1'b0;
      sums_valid <= 1'b0;
      sums_mask <= '0;
    end else begin
      if (stage_ready[1]) begin
        stage_valid[1] <= command_valid & command_paints;
      end
      if (stage_ready[2]) begin
        stage_valid[2] <= stage_valid[1];
      end
      if (stage_ready[3]) begin
        stage_valid[3] <= stage_valid[2];
      end
      if (stage_ready[4]) begin
        stage_valid[4] <= stage_valid[3];
      end
      if (take_span) begin
        group_valid <= stage_valid[4];
      end
      if (~hold) begin
        sums_valid <= group_valid;
        sums_mask <= group_mask;
      end
    end
  end

  // Span length along the pipeline
  always_ff @(posedge clk) begin
    if (stage_load[1]) begin
      product_length <= command_length;
    end
    if (stage_load[2]) begin
      sum_length <= product_length;
    end
    if (stage_load[3]) begin
      quotient_length <= sum_length;
    end
    if (stage_load[4]) begin
      remainder_length <= quotient_length;
    end
    if (span_load) begin
      remaining <= remainder_length;
    end else if (advance_group) begin
      remaining <= remaining - 12'(LANES);
    end
  end

  // Axis datapaths
  walker_start u_start_u (
    .clk(clk),
    .load_product(stage_load[1]),
    .load_sum(stage_load[2]),
    .coefficient_x(cfg.a),
    .coefficient_y(cfg.b),
    .offset(cfg.c),
    .x(command_x),
    .y(command_y),
    .start(start[0])
  );

  walker_start u_start_v (
    .clk(clk),
    .load_product(stage_load[1]),
    .load_sum(stage_load[2]),
    .coefficient_x(cfg.d),
    .coefficient_y(cfg.e),
    .offset(cfg.f),
    .x(command_x),
    .y(command_y),
    .start(start[1])
  );

  walker_reduce u_reduce_u (
    .clk(clk),
    .load_quotient(stage_load[3]),
    .load_remainder(stage_load[4]),
    .clamp(clamp[0]),
    .start(start[0]),
    .reciprocal(reciprocal[0]),
    .modulus(modulus[0]),
    .reduced(reduced[0])
  );

  walker_reduce u_reduce_v (
    .clk(clk),
    .load_quotient(stage_load[3]),
    .load_remainder(stage_load[4]),
    .clamp(clamp[1]),
    .start(start[1]),
    .reciprocal(reciprocal[1]),
    .modulus(modulus[1]),
    .reduced(reduced[1])
  );

  walker_step #(
    .LANES(LANES)
  ) u_step_u (
    .clk(clk),
    .load(span_load),
    .advance(advance_group),
    .enable(~hold),
    .clamp(clamp[0]),
    .start(reduced[0]),
    .modulus(modulus[0]),
    .limit(limit[0]),
    .step(step[0]),
    .coordinate(coordinate[0])
  );

  walker_step #(
    .LANES(LANES)
  ) u_step_v (
    .clk(clk),
    .load(span_load),
    .advance(advance_group),
    .enable(~hold),
    .clamp(clamp[1]),
    .start(reduced[1]),
    .modulus(modulus[1]),
    .limit(limit[1]),
    .step(step[1]),
    .coordinate(coordinate[1])
  );

  // Group to the broadcast register
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      group_mask[k] = group_valid & (remaining > 12'(k));
    end
  end

  assign next_valid = sums_valid;
  assign next_mask = sums_mask;
  assign next_u = coordinate[0];
  assign next_v = coordinate[1];
  assign busy = (stage_valid != '0) | group_valid | sums_valid;

endmodule
