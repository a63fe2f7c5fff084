// One lane of the paint pipeline from the fold to the quad gather (S7 to S10), with its
// four texel banks.

module paint_lane (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  shingle_pg_pkg::config_t       cfg,

  // Group word from S6
  input  logic                          grp_valid,
  input  logic                          grp_pixel,
  input  logic [23:0]                   grp_u,
  input  logic [23:0]                   grp_v,
  input  logic [1:0]                    grp_phase,
  input  logic                          grp_last,
  input  logic                          grp_hold,

  // Decision
  input  logic                          dec_confirm,
  input  logic                          dec_advance,
  input  logic                          dec_replay,
  input  logic [1:0]                    dec_seq,

  // Lane report
  output logic                          lane_look_valid,
  output logic [1:0]                    lane_seq,
  output logic                          lane_last,
  output logic                          lane_ok,
  output logic [15:0]                   lane_hit_mask,
  output logic                          lane_miss_valid,
  output logic [15:0]                   lane_miss_tile,

  // Tag broadcast
  input  logic                          tag_wr_valid,
  input  logic                          tag_wr_clear,
  input  logic [3:0]                    tag_wr_slot,
  input  logic [15:0]                   tag_wr_tile,
  input  logic [1:0]                    tag_wr_state,

  // Fill bus
  input  logic                          fill_valid,
  input  logic                          fill_ypar,
  input  logic [7:0]                    fill_addr,
  input  logic [31:0]                   fill_data_even,
  input  logic [31:0]                   fill_data_odd,

  // Quad to the filter
  output logic                          quad_valid,
  output logic                          quad_pixel,
  output logic [31:0]                   quad_t00,
  output logic [31:0]                   quad_t10,
  output logic [31:0]                   quad_t01,
  output logic [31:0]                   quad_t11,
  output logic [7:0]                    quad_fx,
  output logic [7:0]                    quad_fy
);

  // S7 to S8
  logic        fold_valid;
  logic        fold_pixel;
  logic [1:0]  fold_seq;
  logic [10:0] fold_x0;
  logic [10:0] fold_x1;
  logic [10:0] fold_y0;
  logic [10:0] fold_y1;
  logic [7:0]  fold_fx;
  logic [7:0]  fold_fy;
  logic [1:0]  fold_phase;
  logic        fold_last;

  // S8 to S9
  logic        read_valid;
  logic        read_pixel;
  logic [1:0]  read_seq;
  logic [7:0]  read_fx;
  logic [7:0]  read_fy;
  logic [1:0]  read_x_parity;
  logic [1:0]  read_y_parity;
  logic        read_split_x;
  logic        read_split_y;
  logic        read_phase_x;
  logic        read_phase_y;
  logic        read_ok;

  // Replay from S8 to S7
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

  // Bank pins
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [31:0] bank_write_data [4];
  logic [31:0] bank_read_data [4];

  coord_unit u_coord (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .width(cfg.width),
    .height(cfg.height),
    .wrap_u(cfg.wrap_u),
    .wrap_v(cfg.wrap_v),
    .grp_valid(grp_valid),
    .grp_pixel(grp_pixel),
    .grp_u(grp_u),
    .grp_v(grp_v),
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
    .quad_valid(fold_valid),
    .quad_pixel(fold_pixel),
    .quad_seq(fold_seq),
    .quad_x0(fold_x0),
    .quad_x1(fold_x1),
    .quad_y0(fold_y0),
    .quad_y1(fold_y1),
    .quad_fx(fold_fx),
    .quad_fy(fold_fy),
    .quad_phase(fold_phase),
    .quad_last(fold_last)
  );

  tag_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .quad_valid(fold_valid),
    .quad_pixel(fold_pixel),
    .quad_seq(fold_seq),
    .quad_x0(fold_x0),
    .quad_x1(fold_x1),
    .quad_y0(fold_y0),
    .quad_y1(fold_y1),
    .quad_fx(fold_fx),
    .quad_fy(fold_fy),
    .quad_phase(fold_phase),
    .quad_last(fold_last),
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
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .lane_look_valid(lane_look_valid),
    .lane_seq(lane_seq),
    .lane_last(lane_last),
    .lane_ok(lane_ok),
    .lane_hit_mask(lane_hit_mask),
    .lane_miss_valid(lane_miss_valid),
    .lane_miss_tile(lane_miss_tile),
    .read_valid(read_valid),
    .read_pixel(read_pixel),
    .read_seq(read_seq),
    .read_fx(read_fx),
    .read_fy(read_fy),
    .read_x_parity(read_x_parity),
    .read_y_parity(read_y_parity),
    .read_split_x(read_split_x),
    .read_split_y(read_split_y),
    .read_phase_x(read_phase_x),
    .read_phase_y(read_phase_y),
    .read_ok(read_ok)
  );

  // Texel banks, bank b = 2*(y & 1) + (x & 1)
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_sram u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  quad_gather u_gather (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_pixel(read_pixel),
    .read_seq(read_seq),
    .read_fx(read_fx),
    .read_fy(read_fy),
    .read_x_parity(read_x_parity),
    .read_y_parity(read_y_parity),
    .read_split_x(read_split_x),
    .read_split_y(read_split_y),
    .read_phase_x(read_phase_x),
    .read_phase_y(read_phase_y),
    .read_ok(read_ok),
    .bank_read_data(bank_read_data),
    .dec_confirm(dec_confirm),
    .dec_advance(dec_advance),
    .dec_seq(dec_seq),
    .quad_valid(quad_valid),
    .quad_pixel(quad_pixel),
    .quad_t00(quad_t00),
    .quad_t10(quad_t10),
    .quad_t01(quad_t01),
    .quad_t11(quad_t11),
    .quad_fx(quad_fx),
    .quad_fy(quad_fy)
  );

endmodule
