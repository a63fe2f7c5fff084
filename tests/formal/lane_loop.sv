// One lane with the decision loop, as the top joins them at one lane. The quad leaves as the
// filter's input register takes it: the pixel bit with a valid group, and the texels and
// fractions with a valid pixel, so the unit's outputs compare only what the filter can read.
// The group word from S6 is free, its fold phase and last-pass mark included, so every order
// in which S6 can send a folded group's phases is covered.

module lane_loop
  import shingle_pg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     cfg,

  // Group from S6, and the pixel pops
  input  logic        grp_valid,
  input  logic        grp_pixel,
  input  logic [23:0] grp_u,
  input  logic [23:0] grp_v,
  input  logic [1:0]  grp_phase,
  input  logic        grp_last,
  input  logic        pix_pop,

  // Tag broadcast and fill writes
  input  logic        tag_wr_valid,
  input  logic        tag_wr_clear,
  input  logic [3:0]  tag_wr_slot,
  input  logic [15:0] tag_wr_tile,
  input  logic [1:0]  tag_wr_state,
  input  logic        fill_valid,
  input  logic        fill_ypar,
  input  logic [7:0]  fill_addr,
  input  logic [31:0] fill_data_even,
  input  logic [31:0] fill_data_odd,

  // Lane reports and decision
  output logic        lane_look_valid,
  output logic [1:0]  lane_seq,
  output logic        lane_last,
  output logic        lane_ok,
  output logic [15:0] lane_hit_mask,
  output logic        lane_miss_valid,
  output logic [15:0] lane_miss_tile,
  output logic        dec_confirm,
  output logic        dec_advance,
  output logic        dec_replay,
  output logic [1:0]  dec_seq,
  output logic        grp_hold,
  output logic [1:0]  oldest_seq,
  output logic        oldest_valid,
  output logic        replay_pulse,
  output logic        pipe_idle,
  output logic        output_idle,

  // Quad as the filter takes it
  output logic        quad_valid,
  output logic        quad_pixel,
  output logic [31:0] quad_t00,
  output logic [31:0] quad_t10,
  output logic [31:0] quad_t01,
  output logic [31:0] quad_t11,
  output logic [7:0]  quad_fx,
  output logic [7:0]  quad_fy
);

  logic        lane_pixel;
  logic [31:0] lane_t00;
  logic [31:0] lane_t10;
  logic [31:0] lane_t01;
  logic [31:0] lane_t11;
  logic [7:0]  lane_fx;
  logic [7:0]  lane_fy;
  logic        taken;

  group_control #(
    .LANES(1),
    .CREDITS(8)
  ) u_group_control (
    .clk(clk),
    .rst_n(rst_n),
    .lane_look_valid(lane_look_valid),
    .lane_seq(lane_seq),
    .lane_last(lane_last),
    .lane_ok(lane_ok),
    .grp_valid(grp_valid),
    .grp_phase(grp_phase),
    .pix_pop(pix_pop),
    .dec_confirm(dec_confirm),
    .dec_advance(dec_advance),
    .dec_replay(dec_replay),
    .dec_seq(dec_seq),
    .grp_hold(grp_hold),
    .oldest_seq(oldest_seq),
    .oldest_valid(oldest_valid),
    .replay_pulse(replay_pulse),
    .pipe_idle(pipe_idle),
    .output_idle(output_idle)
  );

  paint_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .grp_valid(grp_valid),
    .grp_pixel(grp_pixel),
    .grp_u(grp_u),
    .grp_v(grp_v),
    .grp_phase(grp_phase),
    .grp_last(grp_last),
    .grp_hold(grp_hold),
    .dec_confirm(dec_confirm),
    .dec_advance(dec_advance),
    .dec_replay(dec_replay),
    .dec_seq(dec_seq),
    .lane_look_valid(lane_look_valid),
    .lane_seq(lane_seq),
    .lane_last(lane_last),
    .lane_ok(lane_ok),
    .lane_hit_mask(lane_hit_mask),
    .lane_miss_valid(lane_miss_valid),
    .lane_miss_tile(lane_miss_tile),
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
    .quad_valid(quad_valid),
    .quad_pixel(lane_pixel),
    .quad_t00(lane_t00),
    .quad_t10(lane_t10),
    .quad_t01(lane_t01),
    .quad_t11(lane_t11),
    .quad_fx(lane_fx),
    .quad_fy(lane_fy)
  );

  // Filter input
  assign taken = quad_valid & lane_pixel;
  assign quad_pixel = taken;
  assign quad_t00 = taken ? lane_t00 : '0;
  assign quad_t10 = taken ? lane_t10 : '0;
  assign quad_t01 = taken ? lane_t01 : '0;
  assign quad_t11 = taken ? lane_t11 : '0;
  assign quad_fx = taken ? lane_fx : '0;
  assign quad_fy = taken ? lane_fy : '0;

endmodule
