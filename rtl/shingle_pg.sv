// Shingle-PG pattern paint generator, one flat block

module shingle_pg #(
  parameter int LANES = 3,
  parameter logic [5:0] NODE_ID = 6'h21
) (
  // Paint clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Span input, north
  input  logic                  span_valid,
  output logic                  span_ready,
  input  logic [63:0]           span_data,

  // Pixel output, south
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [LANES-1:0]      pix_mask,
  output logic [32*LANES-1:0]   pix_data,

  // AXI4 read master, west
  output logic [2:0]            axi_arid,
  output logic [31:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [2:0]            axi_rid,
  input  logic [63:0]           axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // Register ring, east
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [47:0]           ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [47:0]           ring_out_data,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  import shingle_pg_pkg::*;

  // Output FIFO depth in groups, and the credits that cover it
  // A credit taken at a confirm returns seven cycles later, after the group has passed the filter
  // and the port and its pop has been registered, so seven keep one group a cycle.
  localparam int FIFO_DEPTH = 7;
  localparam int CREDITS = 7;
  localparam int CENTRE_LANE = LANES / 2;

  // Resets
  logic rst_paint_n;
  logic rst_paint_timed_n;
  logic rst_ring_n;
  logic rst_ring_timed_n;
  logic rst_both_n;
  logic rst_both;

  // Configuration and apply
  config_t registers;
  config_t cfg;
  logic apply_pending;
  logic apply_clear;
  logic apply_busy;
  logic apply_start;
  logic apply_done;
  logic applied;
  logic [1:0][20:0] reciprocal;
  logic [1:0][LANES-1:0][27:0] step;

  // Status
  logic status_applied;
  logic status_config_error;
  logic status_read_error;
  logic status_id_error;
  logic status_idle;
  logic [31:0] status_spans;
  logic [31:0] status_pixels;
  logic [31:0] status_fetches;
  logic [31:0] status_replays;

  // Span input to walker
  logic span_accepted;
  logic command_valid;
  logic command_ready;
  logic [11:0] command_x;
  logic [11:0] command_y;
  logic [11:0] command_length;
  logic input_busy;
  logic walker_busy;

  // Walker to broadcast
  logic next_valid;
  logic [LANES-1:0] next_mask;
  logic [LANES-1:0][23:0] next_u;
  logic [LANES-1:0][23:0] next_v;

  // Group word
  logic grp_valid;
  logic [LANES-1:0] grp_mask;
  logic [LANES-1:0][23:0] grp_u;
  logic [LANES-1:0][23:0] grp_v;
  logic [1:0] grp_phase;
  logic grp_last;
  logic grp_hold;
  logic walker_hold;
  logic walker_idle;

  // Decision loop
  logic dec_confirm;
  logic dec_advance;
  logic dec_replay;
  logic [1:0] dec_seq;
  logic [1:0] oldest_seq;
  logic oldest_valid;
  logic replay_pulse;
  logic pipe_idle;
  logic [LANES-1:0] lane_look_valid;
  logic [LANES-1:0][1:0] lane_seq;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0][15:0] lane_hit_mask;
  logic [LANES-1:0] lane_miss_valid;
  logic [LANES-1:0][15:0] lane_miss_tile;

  // Master tags and allocation
  logic [15:0][1:0] tag_state;
  logic [15:0][15:0] tag_tile;
  logic broadcast_free;
  logic tag_pending;
  logic alloc_valid;
  logic [3:0] alloc_slot;
  logic [15:0] alloc_tile;
  logic [3:0] alloc_rows;

  // Read tracking and fill
  logic [7:0] id_outstanding;
  logic tracker_idle;
  logic convert_idle;
  logic fill_idle;
  logic [3:0] ar_slot;
  logic [2:0] ar_row;
  logic ar_stale;
  logic row_requested;
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_error;
  logic [3:0] beat_slot;
  logic [2:0] beat_row;
  logic [1:0] beat_index;
  logic beat_last;
  logic id_error;
  logic read_error;
  logic row_done_valid;
  logic [3:0] row_done_slot;
  logic convert_fill_valid;
  logic convert_fill_ypar;
  logic [7:0] convert_fill_addr;
  logic [31:0] convert_fill_data_even;
  logic [31:0] convert_fill_data_odd;
  logic store_tag_wr_valid;
  logic [3:0] store_tag_wr_slot;
  logic [15:0] store_tag_wr_tile;
  logic [1:0] store_tag_wr_state;
  logic store_tag_wr_clear;

  // Fill bus, per lane
  logic [LANES-1:0] fill_valid;
  logic [LANES-1:0] fill_ypar;
  logic [LANES-1:0][7:0] fill_addr;
  logic [LANES-1:0][31:0] fill_data_even;
  logic [LANES-1:0][31:0] fill_data_odd;
  logic [LANES-1:0] tag_wr_valid;
  logic [LANES-1:0][3:0] tag_wr_slot;
  logic [LANES-1:0][15:0] tag_wr_tile;
  logic [LANES-1:0][1:0] tag_wr_state;
  logic [LANES-1:0] tag_wr_clear;

  // Pixel output, per lane
  logic [LANES-1:0] lane_pix_valid;
  logic [LANES-1:0] lane_pix_pop;
  logic [LANES-1:0] pixel_popped;
  logic pix_pop;
  logic [1:0] pixels_delivered;

  // Reset synchronizers
  reset_sync u_paint_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_n(rst_paint_n),
    .rst_timed_n(rst_paint_timed_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_ring_n),
    .rst_timed_n(rst_ring_timed_n)
  );

  assign rst_both = ~rst_both_n;

  // Ring node, east
  ring_node #(
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .rst_ring_sync_n(rst_ring_timed_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .registers(registers),
    .apply_pending(apply_pending),
    .apply_clear(apply_clear),
    .status_applied(status_applied),
    .status_config_error(status_config_error),
    .status_read_error(status_read_error),
    .status_id_error(status_id_error),
    .status_idle(status_idle),
    .status_spans(status_spans),
    .status_pixels(status_pixels),
    .status_fetches(status_fetches),
    .status_replays(status_replays)
  );

  // Configuration and status crossing
  config_sync u_config_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_paint_sync_n(rst_paint_timed_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_ring_sync_n(rst_ring_timed_n),
    .registers(registers),
    .apply_pending(apply_pending),
    .apply_clear(apply_clear),
    .status_applied(status_applied),
    .status_config_error(status_config_error),
    .status_read_error(status_read_error),
    .status_id_error(status_id_error),
    .status_idle(status_idle),
    .status_spans(status_spans),
    .status_pixels(status_pixels),
    .status_fetches(status_fetches),
    .status_replays(status_replays),
    .pipe_idle(pipe_idle),
    .walker_idle(walker_idle),
    .fill_idle(fill_idle),
    .apply_busy(apply_busy),
    .apply_start(apply_start),
    .apply_done(apply_done),
    .cfg(cfg),
    .applied(applied),
    .rst_both_n(rst_both_n),
    .span_accepted(span_accepted),
    .pixels_delivered(pixels_delivered),
    .fetch_issued(row_requested),
    .replay_decided(replay_pulse),
    .read_error(read_error),
    .id_error(id_error)
  );

  // Reciprocals and step residues
  config_divider #(
    .LANES(LANES)
  ) u_config_divider (
    .clk(clk),
    .rst_n(rst_paint_n),
    .rst_both(rst_both),
    .cfg(cfg),
    .apply_start(apply_start),
    .apply_done(apply_done),
    .reciprocal(reciprocal),
    .step(step)
  );

  // S0
  span_input u_span_input (
    .clk(clk),
    .rst_n(rst_paint_n),
    .applied(applied),
    .apply_busy(apply_busy),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .span_accepted(span_accepted),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_x(command_x),
    .command_y(command_y),
    .command_length(command_length),
    .busy(input_busy)
  );

  // S1-S5b
  span_walker #(
    .LANES(LANES)
  ) u_span_walker (
    .clk(clk),
    .rst_n(rst_paint_n),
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

  // S6
  group_broadcast #(
    .LANES(LANES)
  ) u_group_broadcast (
    .clk(clk),
    .rst_n(rst_paint_n),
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

  // Decision loop
  group_control #(
    .LANES(LANES),
    .CREDITS(CREDITS)
  ) u_group_control (
    .clk(clk),
    .rst_n(rst_paint_n),
    .lane_look_valid(lane_look_valid[CENTRE_LANE]),
    .lane_seq(lane_seq[CENTRE_LANE]),
    .lane_last(lane_last[CENTRE_LANE]),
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
    .pipe_idle(pipe_idle)
  );

  // Miss queue and AXI read address
  miss_queue #(
    .LANES(LANES)
  ) u_miss_queue (
    .clk(clk),
    .rst_timed_n(rst_paint_timed_n),
    .rst_both(rst_both),
    .cfg(cfg),
    .lane_look_valid(lane_look_valid),
    .lane_seq(lane_seq),
    .lane_hit_mask(lane_hit_mask),
    .lane_miss_valid(lane_miss_valid),
    .lane_miss_tile(lane_miss_tile),
    .oldest_seq(oldest_seq),
    .oldest_valid(oldest_valid),
    .tag_state(tag_state),
    .tag_tile(tag_tile),
    .broadcast_free(broadcast_free),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tile(alloc_tile),
    .alloc_rows(alloc_rows),
    .id_outstanding(id_outstanding),
    .tracker_idle(tracker_idle),
    .convert_idle(convert_idle),
    .tag_pending(tag_pending),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .ar_slot(ar_slot),
    .ar_row(ar_row),
    .ar_stale(ar_stale),
    .row_requested(row_requested),
    .fill_idle(fill_idle)
  );

  // Master tags
  tag_store u_tag_store (
    .clk(clk),
    .rst_timed_n(rst_paint_timed_n),
    .apply_start(apply_start),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tile(alloc_tile),
    .alloc_rows(alloc_rows),
    .row_done_valid(row_done_valid),
    .row_done_slot(row_done_slot),
    .tag_state(tag_state),
    .tag_tile(tag_tile),
    .broadcast_free(broadcast_free),
    .tag_pending(tag_pending),
    .tag_wr_valid(store_tag_wr_valid),
    .tag_wr_slot(store_tag_wr_slot),
    .tag_wr_tile(store_tag_wr_tile),
    .tag_wr_state(store_tag_wr_state),
    .tag_wr_clear(store_tag_wr_clear)
  );

  // AXI read data
  read_tracker u_read_tracker (
    .clk(clk),
    .rst_timed_n(rst_paint_timed_n),
    .rst_both(rst_both),
    .cfg(cfg),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .ar_slot(ar_slot),
    .ar_row(ar_row),
    .ar_stale(ar_stale),
    .axi_rvalid(axi_rvalid),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .id_outstanding(id_outstanding),
    .tracker_idle(tracker_idle),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_slot(beat_slot),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .beat_last(beat_last),
    .id_error(id_error),
    .read_error(read_error)
  );

  // Format conversion and premultiply
  fill_convert u_fill_convert (
    .clk(clk),
    .rst_timed_n(rst_paint_timed_n),
    .cfg(cfg),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_slot(beat_slot),
    .beat_row(beat_row),
    .beat_index(beat_index),
    .beat_last(beat_last),
    .fill_valid(convert_fill_valid),
    .fill_ypar(convert_fill_ypar),
    .fill_addr(convert_fill_addr),
    .fill_data_even(convert_fill_data_even),
    .fill_data_odd(convert_fill_data_odd),
    .row_done_valid(row_done_valid),
    .row_done_slot(row_done_slot),
    .convert_idle(convert_idle)
  );

  // Fill and tag broadcast along the strip
  fill_bus #(
    .LANES(LANES)
  ) u_fill_bus (
    .clk(clk),
    .rst_n(rst_paint_n),
    .in_fill_valid(convert_fill_valid),
    .in_fill_ypar(convert_fill_ypar),
    .in_fill_addr(convert_fill_addr),
    .in_fill_data_even(convert_fill_data_even),
    .in_fill_data_odd(convert_fill_data_odd),
    .in_tag_wr_valid(store_tag_wr_valid),
    .in_tag_wr_slot(store_tag_wr_slot),
    .in_tag_wr_tile(store_tag_wr_tile),
    .in_tag_wr_state(store_tag_wr_state),
    .in_tag_wr_clear(store_tag_wr_clear),
    .fill_valid(fill_valid),
    .fill_ypar(fill_ypar),
    .fill_addr(fill_addr),
    .fill_data_even(fill_data_even),
    .fill_data_odd(fill_data_odd),
    .tag_wr_valid(tag_wr_valid),
    .tag_wr_slot(tag_wr_slot),
    .tag_wr_tile(tag_wr_tile),
    .tag_wr_state(tag_wr_state),
    .tag_wr_clear(tag_wr_clear)
  );

  // Lanes, west to east
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic quad_valid;
    logic quad_pixel;
    logic [31:0] quad_t00;
    logic [31:0] quad_t10;
    logic [31:0] quad_t01;
    logic [31:0] quad_t11;
    logic [7:0] quad_fx;
    logic [7:0] quad_fy;
    logic filter_valid;
    logic filter_pixel;
    logic [31:0] filter_color;

    paint_lane u_lane (
      .clk(clk),
      .rst_n(rst_paint_n),
      .scan_en(scan_en),
      .cfg(cfg),
      .grp_valid(grp_valid),
      .grp_pixel(grp_mask[lane]),
      .grp_u(grp_u[lane]),
      .grp_v(grp_v[lane]),
      .grp_phase(grp_phase),
      .grp_last(grp_last),
      .grp_hold(grp_hold),
      .dec_confirm(dec_confirm),
      .dec_advance(dec_advance),
      .dec_replay(dec_replay),
      .dec_seq(dec_seq),
      .lane_look_valid(lane_look_valid[lane]),
      .lane_seq(lane_seq[lane]),
      .lane_last(lane_last[lane]),
      .lane_ok(lane_ok[lane]),
      .lane_hit_mask(lane_hit_mask[lane]),
      .lane_miss_valid(lane_miss_valid[lane]),
      .lane_miss_tile(lane_miss_tile[lane]),
      .tag_wr_valid(tag_wr_valid[lane]),
      .tag_wr_clear(tag_wr_clear[lane]),
      .tag_wr_slot(tag_wr_slot[lane]),
      .tag_wr_tile(tag_wr_tile[lane]),
      .tag_wr_state(tag_wr_state[lane]),
      .fill_valid(fill_valid[lane]),
      .fill_ypar(fill_ypar[lane]),
      .fill_addr(fill_addr[lane]),
      .fill_data_even(fill_data_even[lane]),
      .fill_data_odd(fill_data_odd[lane]),
      .quad_valid(quad_valid),
      .quad_pixel(quad_pixel),
      .quad_t00(quad_t00),
      .quad_t10(quad_t10),
      .quad_t01(quad_t01),
      .quad_t11(quad_t11),
      .quad_fx(quad_fx),
      .quad_fy(quad_fy)
    );

    // S10b-S12
    bilinear_filter u_filter (
      .clk(clk),
      .rst_n(rst_paint_n),
      .scan_en(scan_en),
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

    // S13
    pixel_output #(
      .DEPTH(FIFO_DEPTH)
    ) u_output (
      .clk(clk),
      .rst_n(rst_paint_n),
      .scan_en(scan_en),
      .push(filter_valid),
      .push_pixel(filter_pixel),
      .push_color(filter_color),
      .pix_ready(pix_ready),
      .out_valid(lane_pix_valid[lane]),
      .out_pixel(pix_mask[lane]),
      .out_color(pix_data[32*lane +: 32]),
      .pix_pop(lane_pix_pop[lane]),
      .pixel_popped(pixel_popped[lane])
    );
  end

  // Every lane's FIFO moves in step, so the centre lane speaks for all
  assign pix_valid = lane_pix_valid[CENTRE_LANE];
  assign pix_pop = lane_pix_pop[CENTRE_LANE];

  always_comb begin
    pixels_delivered = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixels_delivered = pixels_delivered + 2'(pixel_popped[lane]);
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
