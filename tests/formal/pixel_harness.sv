// Lane 0's pixel bit at one lane: set in every group that the walker sends, and in every group
// that the lane's modulate stage pushes into the output FIFO

module walker_pixel
  import shingle_pg_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  config_t                     cfg,
  input  logic [1:0][20:0]            reciprocal,
  input  logic [1:0][LANES-1:0][27:0] step,
  input  logic                        command_valid,
  input  logic [11:0]                 command_x,
  input  logic [11:0]                 command_y,
  input  logic [11:0]                 command_length,
  input  logic                        input_busy,
  input  logic                        grp_hold
);

  logic                        command_ready;
  logic                        next_valid;
  logic [LANES-1:0]            next_mask;
  logic [LANES-1:0][23:0]      next_u;
  logic [LANES-1:0][23:0]      next_v;
  logic                        walker_busy;
  logic                        grp_valid;
  logic [LANES-1:0]            grp_mask;
  logic [LANES-1:0][23:0]      grp_u;
  logic [LANES-1:0][23:0]      grp_v;
  logic [1:0]                  grp_phase;
  logic                        grp_last;
  logic                        walker_hold;
  logic                        walker_idle;
  logic                        started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // Walker and broadcast
  span_walker #(
    .LANES(LANES)
  ) u_span_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg(cfg),
    .reciprocal(reciprocal),
    .step(step),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_x(command_x),
    .command_y(command_y),
    .command_length(command_length),
    .hold(walker_hold),
    .next_valid(next_valid),
    .next_mask(next_mask),
    .next_u(next_u),
    .next_v(next_v),
    .busy(walker_busy)
  );

  group_broadcast #(
    .LANES(LANES)
  ) u_group_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .width(cfg.width),
    .height(cfg.height),
    .wrap_u(cfg.wrap_u),
    .wrap_v(cfg.wrap_v),
    .next_valid(next_valid),
    .next_mask(next_mask),
    .next_u(next_u),
    .next_v(next_v),
    .input_busy(input_busy),
    .walker_busy(walker_busy),
    .grp_hold(grp_hold),
    .walker_hold(walker_hold),
    .grp_valid(grp_valid),
    .grp_mask(grp_mask),
    .grp_u(grp_u),
    .grp_v(grp_v),
    .grp_phase(grp_phase),
    .grp_last(grp_last),
    .walker_idle(walker_idle)
  );

  // Lane 0's bit in every group
  always_comb begin
    if (rst_n && grp_valid) begin
      assert (grp_mask[0]);
    end
  end

endmodule

module lane_pixel
  import shingle_pg_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,
  input  logic        grp_valid,
  input  logic        grp_pixel,
  input  logic [23:0] grp_u,
  input  logic [23:0] grp_v,
  input  logic [1:0]  grp_phase,
  input  logic        grp_last,
  input  logic        pix_pop,
  input  logic        tag_wr_valid,
  input  logic        tag_wr_clear,
  input  logic [3:0]  tag_wr_slot,
  input  logic [15:0] tag_wr_tile,
  input  logic [1:0]  tag_wr_state,
  input  logic        fill_valid,
  input  logic        fill_ypar,
  input  logic [7:0]  fill_addr,
  input  logic [31:0] fill_data_even,
  input  logic [31:0] fill_data_odd
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Every group from the broadcast carries lane 0's pixel, as the walker's proof shows
  always_comb begin
    assume (rst_n == started);
    if (grp_valid) begin
      assume (grp_pixel);
    end
  end

  logic        quad_valid;
  logic        quad_pixel;
  logic [31:0] quad_t00;
  logic [31:0] quad_t10;
  logic [31:0] quad_t01;
  logic [31:0] quad_t11;
  logic [7:0]  quad_fx;
  logic [7:0]  quad_fy;
  logic        filter_valid;
  logic        filter_pixel;
  logic [31:0] filter_color;
  logic        modulate_valid;
  logic        modulate_pixel;
  logic [31:0] modulate_color;

  // Lane, decision loop, filter and modulate stage
  lane_loop u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg(cfg),
    .grp_valid(grp_valid),
    .grp_pixel(grp_pixel),
    .grp_u(grp_u),
    .grp_v(grp_v),
    .grp_phase(grp_phase),
    .grp_last(grp_last),
    .pix_pop(pix_pop),
    .tag_wr_valid(tag_wr_valid),
    .tag_wr_clear(tag_wr_clear),
    .tag_wr_slot(tag_wr_slot),
    .tag_wr_tile(tag_wr_tile),
    .tag_wr_state(tag_wr_state),
    .fill_valid(fill_valid),
    .fill_ypar(fill_ypar),
    .fill_addr(fill_addr),
    .fill_data_even(fill_data_even),
    .fill_data_odd(fill_data_odd),
    .lane_look_valid(),
    .lane_seq(),
    .lane_last(),
    .lane_ok(),
    .lane_hit_mask(),
    .lane_miss_valid(),
    .lane_miss_tile(),
    .dec_confirm(),
    .dec_advance(),
    .dec_replay(),
    .dec_seq(),
    .grp_hold(),
    .oldest_seq(),
    .oldest_valid(),
    .replay_pulse(),
    .pipe_idle(),
    .output_idle(),
    .quad_valid(quad_valid),
    .quad_pixel(quad_pixel),
    .quad_t00(quad_t00),
    .quad_t10(quad_t10),
    .quad_t01(quad_t01),
    .quad_t11(quad_t11),
    .quad_fx(quad_fx),
    .quad_fy(quad_fy)
  );

  bilinear_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(quad_valid),
    .in_pixel(quad_pixel),
    .texel00(quad_t00),
    .texel10(quad_t10),
    .texel01(quad_t01),
    .texel11(quad_t11),
    .frac_x(quad_fx),
    .frac_y(quad_fy),
    .out_valid(filter_valid),
    .out_pixel(filter_pixel),
    .out_color(filter_color)
  );

  pixel_modulate u_modulate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .modulate(cfg.modulate),
    .in_valid(filter_valid),
    .in_pixel(filter_pixel),
    .in_color(filter_color),
    .out_valid(modulate_valid),
    .out_pixel(modulate_pixel),
    .out_color(modulate_color)
  );

  // Every push into the output FIFO
  always_comb begin
    if (rst_n && modulate_valid) begin
      assert (modulate_pixel);
    end
  end

endmodule
