// Group register at the centre of the strip that feeds every lane (stage S6). A group
// whose quads fold onto one bank is sent to the lanes once for each fold phase of its
// busiest lane, in consecutive cycles, and the walker waits meanwhile. Only the seam of an
// odd size under wrap folds, where the first index is the last texel and the second is 0.

module group_broadcast #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Texture size and modes
  input  logic [11:0]                  width,
  input  logic [11:0]                  height,
  input  logic [1:0]                   wrap_u,
  input  logic [1:0]                   wrap_v,

  // Group from the walker
  input  logic                         next_valid,
  input  logic        [LANES-1:0]      next_mask,
  input  logic        [LANES-1:0][23:0] next_u,
  input  logic        [LANES-1:0][23:0] next_v,
  input  logic                         input_busy,
  input  logic                         walker_busy,
  input  logic                         grp_hold,
  output logic                         walker_hold,

  // Group word to the lanes
  output logic                         grp_valid,
  output logic        [LANES-1:0]      grp_mask,
  output logic        [LANES-1:0][23:0] grp_u,
  output logic        [LANES-1:0][23:0] grp_v,
  output logic        [1:0]            grp_phase,
  output logic                         grp_last,
  output logic                         walker_idle
);

  import shingle_pg_pkg::*;

  logic [10:0]      last_u;
  logic [10:0]      last_v;
  logic             seam_u;
  logic             seam_v;
  logic [LANES-1:0] split_u;
  logic [LANES-1:0] split_v;
  logic [1:0]       final_phase;
  logic [1:0]       phase_end;
  logic             take;

  // Seam constants. The sizes and modes change only at an apply, while the walker is idle.
  always_ff @(posedge clk) begin
    last_u <= 11'(width - 12'd1);
    last_v <= 11'(height - 12'd1);
    seam_u <= (wrap_u == WRAP_REPEAT) & width[0] & (width > 12'd1);
    seam_v <= (wrap_v == WRAP_REPEAT) & height[0] & (height > 12'd1);
  end

  // Phases of the next group: two for a seam on one axis, four for a corner seam
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      split_u[lane] = next_valid & next_mask[lane] & seam_u & (next_u[lane][21:8] == {3'b000, last_u});
      split_v[lane] = next_valid & next_mask[lane] & seam_v & (next_v[lane][21:8] == {3'b000, last_v});
    end
  end

  assign final_phase = (|(split_u & split_v)) ? 2'd3 : ((|(split_u | split_v)) ? 2'd1 : 2'd0);

  // The group stays until its last phase has gone
  assign take = ~grp_hold & (~grp_valid | grp_last);
  assign walker_hold = grp_hold | (grp_valid & ~grp_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_mask <= '0;
      grp_phase <= 2'd0;
      grp_last <= 1'b1;
      phase_end <= 2'd0;
    end else if (take) begin
      grp_valid <= next_valid;
      grp_mask <= next_mask;
      grp_phase <= 2'd0;
      grp_last <= (final_phase == 2'd0);
      phase_end <= final_phase;
    end else if (~grp_hold) begin
      grp_phase <= grp_phase + 2'd1;
      grp_last <= (grp_phase + 2'd1 == phase_end);
    end
  end

  // Coordinates
  always_ff @(posedge clk) begin
    if (take & next_valid) begin
      grp_u <= next_u;
      grp_v <= next_v;
    end
  end

  assign walker_idle = ~input_busy & ~walker_busy & ~grp_valid;

endmodule
