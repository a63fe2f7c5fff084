// Fold phases that S6 sends against the split that every lane finds in S8

module phase_harness
  import shingle_pg_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Texture size and modes
  input  logic [11:0]            width,
  input  logic [11:0]            height,
  input  logic [1:0]             wrap_u,
  input  logic [1:0]             wrap_v,

  // Walker accumulators, steps and group word
  input  logic                   span_load,
  input  logic                   group_advance,
  input  logic signed [37:0]     start_u,
  input  logic signed [37:0]     start_v,
  input  logic [LANES-1:0][27:0] step_u,
  input  logic [LANES-1:0][27:0] step_v,
  input  logic                   next_valid,
  input  logic [LANES-1:0]       next_mask,
  input  logic                   input_busy,
  input  logic                   walker_busy,

  // Decision loop
  input  logic                   grp_hold,
  input  logic                   dec_replay
);

  // The paint reset is held in the first cycle. The configuration is a valid one and changes
  // only at an apply, which waits for an idle pipeline, so it stays fixed here.
  logic        started = 1'b0;
  logic [11:0] width_kept;
  logic [11:0] height_kept;
  logic [1:0]  wrap_u_kept;
  logic [1:0]  wrap_v_kept;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    width_kept <= width;
    height_kept <= height;
    wrap_u_kept <= wrap_u;
    wrap_v_kept <= wrap_v;
  end

  always_comb begin
    assume (rst_n == started);
    assume ((width != 12'd0) && (width <= 12'd2048) && (height != 12'd0) && (height <= 12'd2048));
    assume ((wrap_u <= WRAP_MIRROR) && (wrap_v <= WRAP_MIRROR));
    if (started) begin
      assume ((width == width_kept) && (height == height_kept));
      assume ((wrap_u == wrap_u_kept) && (wrap_v == wrap_v_kept));
    end
  end

  // Walker's last stage, set up from the configuration as the walker does. Its group registers
  // hold nothing before their first load, when the walker sends no group.
  logic                   walker_hold;
  logic [LANES-1:0][23:0] next_u;
  logic [LANES-1:0][23:0] next_v;
  logic                   sums_loaded = 1'b0;

  always_ff @(posedge clk) begin
    sums_loaded <= rst_n && (sums_loaded || !walker_hold);
  end

  always_comb begin
    if (next_valid) begin
      assume (sums_loaded);
    end
  end

  walker_step #(
    .LANES(LANES)
  ) u_step_u (
    .clk(clk),
    .load(span_load),
    .advance(group_advance),
    .enable(~walker_hold),
    .clamp(wrap_u == WRAP_CLAMP),
    .start(start_u),
    .modulus((wrap_u == WRAP_MIRROR) ? {width, 1'b0} : {1'b0, width}),
    .limit(width),
    .step(step_u),
    .coordinate(next_u)
  );

  walker_step #(
    .LANES(LANES)
  ) u_step_v (
    .clk(clk),
    .load(span_load),
    .advance(group_advance),
    .enable(~walker_hold),
    .clamp(wrap_v == WRAP_CLAMP),
    .start(start_v),
    .modulus((wrap_v == WRAP_MIRROR) ? {height, 1'b0} : {1'b0, height}),
    .limit(height),
    .step(step_v),
    .coordinate(next_v)
  );

  // S6
  logic                   grp_valid;
  logic [LANES-1:0]       grp_mask;
  logic [LANES-1:0][23:0] grp_u;
  logic [LANES-1:0][23:0] grp_v;
  logic [1:0]             grp_phase;
  logic                   grp_last;

  group_broadcast #(
    .LANES(LANES)
  ) u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .width(width),
    .height(height),
    .wrap_u(wrap_u),
    .wrap_v(wrap_v),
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
    .walker_idle()
  );

  // Seam tests of the group in S6, taken with the group
  logic [LANES-1:0] seam_x;
  logic [LANES-1:0] seam_y;
  logic [1:0]       seam_end;

  always_ff @(posedge clk) begin
    if (u_broadcast.take) begin
      seam_x <= u_broadcast.split_u;
      seam_y <= u_broadcast.split_v;
    end
  end

  assign seam_end = (|(seam_x & seam_y)) ? 2'd3 : ((|(seam_x | seam_y)) ? 2'd1 : 2'd0);

  // The S6 register sends phases 0 to its end and marks the last. These claims make the proof
  // inductive, and the failing cases leave them out.
`ifndef PHASE_ONLY
  always_comb begin
    if (rst_n && grp_valid) begin
      assert (u_broadcast.phase_end == seam_end);
      assert (grp_phase <= u_broadcast.phase_end);
      assert (grp_last == (grp_phase == u_broadcast.phase_end));
    end
  end
`endif

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        quad_valid;
    logic        quad_pixel;
    logic [1:0]  quad_seq;
    logic [10:0] quad_x0;
    logic [10:0] quad_x1;
    logic [10:0] quad_y0;
    logic [10:0] quad_y1;
    logic [7:0]  quad_fx;
    logic [7:0]  quad_fy;
    logic [1:0]  quad_phase;
    logic        quad_last;
    logic        replay_load;
    logic        replay_valid;
    logic        replay_pixel;
    logic [1:0]  replay_seq;
    logic [10:0] replay_x0;
    logic [10:0] replay_x1;
    logic [10:0] replay_y0;
    logic [10:0] replay_y1;
    logic [7:0]  replay_fx;
    logic [7:0]  replay_fy;
    logic [1:0]  replay_phase;
    logic        replay_last;

    coord_unit u_coord (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .width(width),
      .height(height),
      .wrap_u(wrap_u),
      .wrap_v(wrap_v),
      .grp_valid(grp_valid),
      .grp_pixel(grp_mask[lane]),
      .grp_u(grp_u[lane]),
      .grp_v(grp_v[lane]),
      .grp_phase(grp_phase),
      .grp_last(grp_last),
      .grp_hold(grp_hold),
      .replay_load(replay_load),
      .replay_valid(replay_valid),
      .replay_pixel(replay_pixel),
      .replay_seq(replay_seq),
      .replay_x0(replay_x0),
      .replay_x1(replay_x1),
      .replay_y0(replay_y0),
      .replay_y1(replay_y1),
      .replay_fx(replay_fx),
      .replay_fy(replay_fy),
      .replay_phase(replay_phase),
      .replay_last(replay_last),
      .quad_valid(quad_valid),
      .quad_pixel(quad_pixel),
      .quad_seq(quad_seq),
      .quad_x0(quad_x0),
      .quad_x1(quad_x1),
      .quad_y0(quad_y0),
      .quad_y1(quad_y1),
      .quad_fx(quad_fx),
      .quad_fy(quad_fy),
      .quad_phase(quad_phase),
      .quad_last(quad_last)
    );

    tag_lookup u_lookup (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .quad_valid(quad_valid),
      .quad_pixel(quad_pixel),
      .quad_seq(quad_seq),
      .quad_x0(quad_x0),
      .quad_x1(quad_x1),
      .quad_y0(quad_y0),
      .quad_y1(quad_y1),
      .quad_fx(quad_fx),
      .quad_fy(quad_fy),
      .quad_phase(quad_phase),
      .quad_last(quad_last),
      .dec_replay(dec_replay),
      .replay_load(replay_load),
      .replay_valid(replay_valid),
      .replay_pixel(replay_pixel),
      .replay_seq(replay_seq),
      .replay_x0(replay_x0),
      .replay_x1(replay_x1),
      .replay_y0(replay_y0),
      .replay_y1(replay_y1),
      .replay_fx(replay_fx),
      .replay_fy(replay_fy),
      .replay_phase(replay_phase),
      .replay_last(replay_last),
      .tag_wr_valid(1'b0),
      .tag_wr_clear(1'b0),
      .tag_wr_slot(4'd0),
      .tag_wr_tile(16'd0),
      .tag_wr_state(TAG_INVALID),
      .fill_valid(1'b0),
      .fill_ypar(1'b0),
      .fill_addr(8'd0),
      .fill_data_even(32'd0),
      .fill_data_odd(32'd0),
      .bank_enable(),
      .bank_write(),
      .bank_address(),
      .bank_write_data(),
      .lane_look_valid(),
      .lane_seq(),
      .lane_last(),
      .lane_ok(),
      .lane_hit_mask(),
      .lane_miss_valid(),
      .lane_miss_tile(),
      .read_valid(),
      .read_pixel(),
      .read_seq(),
      .read_fx(),
      .read_fy(),
      .read_x_parity(),
      .read_y_parity(),
      .read_split_x(),
      .read_split_y(),
      .read_phase_x(),
      .read_phase_y(),
      .read_ok()
    );

    // Seam bits and the group's last phase, carried with every pass into S7 and through the
    // lookup's replay history as the quad is
    logic       quad_seam_x;
    logic       quad_seam_y;
    logic [1:0] quad_end;
    logic [3:0] kept [2];

    always_ff @(posedge clk) begin
      if (replay_load) begin
        {quad_seam_x, quad_seam_y, quad_end} <= kept[1];
      end else if (grp_valid && !grp_hold) begin
        {quad_seam_x, quad_seam_y, quad_end} <= {seam_x[lane], seam_y[lane], u_broadcast.phase_end};
      end
      kept[0] <= {quad_seam_x, quad_seam_y, quad_end};
      kept[1] <= kept[0];
    end

    // Positions from the walker. Clamp saturates to [-1, N], so the fold sees no index below -1.
    always_comb begin
      if (sums_loaded && (wrap_u == WRAP_CLAMP)) begin
        range_check_u: assert ((signed'(next_u[lane][23:8]) >= -16'sd1)
                             && (signed'(next_u[lane][23:8]) <= signed'({4'd0, width})));
      end
      if (sums_loaded && (wrap_v == WRAP_CLAMP)) begin
        range_check_v: assert ((signed'(next_v[lane][23:8]) >= -16'sd1)
                && (signed'(next_v[lane][23:8]) <= signed'({4'd0, height})));
      end
    end

    // In S6, the fold of coord_unit splits an axis exactly where the seam test found a seam.
    // The split is tag_lookup's: two different indices of one parity.
`ifndef PHASE_ONLY
    logic [10:0] fold_x0;
    logic [10:0] fold_x1;
    logic [10:0] fold_y0;
    logic [10:0] fold_y1;

    assign {fold_x1, fold_x0} = u_coord.pair_u;
    assign {fold_y1, fold_y0} = u_coord.pair_v;

    always_comb begin
      if (rst_n && grp_valid && grp_mask[lane]) begin
        assert (((fold_x0[0] == fold_x1[0]) && (fold_x0 != fold_x1)) == seam_x[lane]);
        assert (((fold_y0[0] == fold_y1[0]) && (fold_y0 != fold_y1)) == seam_y[lane]);
      end
      if (rst_n && grp_valid && (wrap_u == WRAP_CLAMP)) begin
        assert (signed'(grp_u[lane][23:8]) >= -16'sd1);
      end
      if (rst_n && grp_valid && (wrap_v == WRAP_CLAMP)) begin
        assert (signed'(grp_v[lane][23:8]) >= -16'sd1);
      end
      if (rst_n && quad_valid && quad_pixel) begin
        assert ((quad_end != 2'd2) && (quad_phase <= quad_end));
        assert (!(quad_seam_x || quad_seam_y) || (quad_end != 2'd0));
        assert (!(quad_seam_x && quad_seam_y) || (quad_end == 2'd3));
        assert (quad_last == (quad_phase == quad_end));
      end
    end
`endif

    // In S8, every pixel lane splits an axis exactly where S6 found a seam, and the group's last
    // pass is the lane's own last phase
    always_comb begin
      if (rst_n && quad_valid && quad_pixel) begin
        split_check: assert ((u_lookup.split_x == quad_seam_x) && (u_lookup.split_y == quad_seam_y));
        if (quad_last) begin
          last_check: assert (u_lookup.last_phase);
        end
      end
    end
  end

  // A corner seam at its last pass, a clamped lane at -1 with a seam in y, and with more than one
  // lane, a lane that splits x alone in a group of four phases
  if (LANES > 1) begin : g_shared
    always_comb begin
      if (rst_n) begin
        cover (g_lane[1].quad_valid && g_lane[1].quad_pixel && g_lane[1].quad_last
               && g_lane[1].u_lookup.split_x && !g_lane[1].u_lookup.split_y
               && (g_lane[1].quad_phase == 2'd3));
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (g_lane[0].quad_valid && g_lane[0].quad_pixel && g_lane[0].quad_last
             && g_lane[0].u_lookup.split_x && g_lane[0].u_lookup.split_y);
      cover (g_lane[0].quad_valid && g_lane[0].quad_pixel && g_lane[0].quad_last
             && (g_lane[0].quad_phase == 2'd1) && g_lane[0].u_lookup.split_y && (wrap_u == WRAP_CLAMP)
             && (g_lane[0].quad_x0 == 11'd0) && (g_lane[0].quad_x1 == 11'd0));
    end
  end

endmodule
