// Lane coordinate stage (S7). Splits the lane's texture position into the two texel
// indices and the fraction on each axis and folds both indices into the texture by the
// axis mode. The stage register feeds the lookup directly, so during a replay it reloads
// the last three groups from the lookup's history instead. A new group is taken only while
// grp_hold is low, and every group gets a two-bit sequence number, the same in every lane.

module coord_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Texture size and modes
  input  logic [11:0] width,
  input  logic [11:0] height,
  input  logic [1:0]  wrap_u,
  input  logic [1:0]  wrap_v,

  // Group word from S6
  input  logic        grp_valid,
  input  logic        grp_pixel,
  input  logic [23:0] grp_u,
  input  logic [23:0] grp_v,
  input  logic [1:0]  grp_phase,
  input  logic        grp_last,
  input  logic        grp_hold,

  // Replay entry from the lookup
  input  logic        replay_load,
  input  logic        replay_valid,
  input  logic        replay_pixel,
  input  logic [1:0]  replay_seq,
  input  logic [10:0] replay_x0,
  input  logic [10:0] replay_x1,
  input  logic [10:0] replay_y0,
  input  logic [10:0] replay_y1,
  input  logic [7:0]  replay_fx,
  input  logic [7:0]  replay_fy,
  input  logic [1:0]  replay_phase,
  input  logic        replay_last,

  // Quad to the lookup
  output logic        quad_valid,
  output logic        quad_pixel,
  output logic [1:0]  quad_seq,
  output logic [10:0] quad_x0,
  output logic [10:0] quad_x1,
  output logic [10:0] quad_y0,
  output logic [10:0] quad_y1,
  output logic [7:0]  quad_fx,
  output logic [7:0]  quad_fy,
  output logic [1:0]  quad_phase,
  output logic        quad_last
);

  import shingle_pg_pkg::*;

  // Both indices of one axis, i0 and i0 + 1, folded into [0, size) by the axis mode. The
  // walker has already reduced the position, so i0 lies in [-1, size] for clamp, [0, size)
  // for wrap and [0, 2 * size) for mirror. Every case is selected from i0 directly, so the
  // fold costs one adder and a multiplexer after the long wire from S6.
  function automatic logic [21:0] fold_pair(
    input logic signed [13:0] index,
    input logic [10:0] last,
    input logic [1:0] mode
  );
    logic signed [13:0] last_wide;
    logic signed [13:0] reflect_first;
    logic signed [13:0] reflect_second;
    logic [10:0] increment;
    logic [10:0] first;
    logic [10:0] second;
    last_wide = signed'({3'b000, last});
    reflect_first = signed'({2'b00, last, 1'b1}) - index;
    reflect_second = signed'({2'b00, last, 1'b0}) - index;
    increment = index[10:0] + 11'd1;
    case (mode)
      WRAP_REPEAT: begin
        first = index[10:0];
        second = (index == last_wide) ? 11'd0 : increment;
      end
      WRAP_MIRROR: begin
        first = (index <= last_wide) ? index[10:0] : reflect_first[10:0];
        second = (index < last_wide) ? increment : reflect_second[10:0];
        if (reflect_first == 14'sd0) begin
          second = 11'd0;
        end
      end
      default: begin
        first = index[10:0];
        if (index < 14'sd0) begin
          first = 11'd0;
        end
        if (index > last_wide) begin
          first = last;
        end
        second = (index >= last_wide) ? last : increment;
      end
    endcase
    return {second, first};
  endfunction

  logic [10:0] last_u;
  logic [10:0] last_v;
  logic [21:0] pair_u;
  logic [21:0] pair_v;
  logic        load;
  logic        gated_clk;
  logic [1:0]  next_seq;

  // Last texel index per axis. The sizes change only at an apply, while the lanes are
  // idle, and the copy keeps the decrement off the fold path.
  always_ff @(posedge clk) begin
    last_u <= 11'(width - 12'd1);
    last_v <= 11'(height - 12'd1);
  end

  assign pair_u = fold_pair(signed'(grp_u[21:8]), last_u, wrap_u);
  assign pair_v = fold_pair(signed'(grp_v[21:8]), last_v, wrap_v);

  assign load = replay_load | (grp_valid & ~grp_hold);

  // Valid and sequence number. The group control raises grp_hold in exactly the cycles
  // in which the lanes see replay_load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      next_seq <= 2'd0;
    end else if (replay_load) begin
      quad_valid <= replay_valid;
    end else if (!grp_hold) begin
      quad_valid <= grp_valid;
      if (grp_valid & grp_last) begin
        next_seq <= next_seq + 2'd1;
      end
    end
  end

  // Gated quad registers
  clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (replay_load) begin
      quad_pixel <= replay_pixel;
      quad_seq <= replay_seq;
      quad_x0 <= replay_x0;
      quad_x1 <= replay_x1;
      quad_y0 <= replay_y0;
      quad_y1 <= replay_y1;
      quad_fx <= replay_fx;
      quad_fy <= replay_fy;
      quad_phase <= replay_phase;
      quad_last <= replay_last;
    end else begin
      quad_pixel <= grp_pixel;
      quad_seq <= next_seq;
      quad_x0 <= pair_u[10:0];
      quad_x1 <= pair_u[21:11];
      quad_y0 <= pair_v[10:0];
      quad_y1 <= pair_v[21:11];
      quad_fx <= grp_u[7:0];
      quad_fy <= grp_v[7:0];
      quad_phase <= grp_phase;
      quad_last <= grp_last;
    end
  end

endmodule
