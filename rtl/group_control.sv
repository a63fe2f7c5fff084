// Lookup decision for the group of lanes. Every cycle the registered lane reports of the
// oldest unconfirmed group are judged. A fold phase before the group's last one advances
// when every lane is ok, the last phase confirms the group when every lane is ok and a
// pixel FIFO credit is free, and anything else is replayed. A replay holds S6 for the three
// cycles in which the lanes reload their last three lookups into S7.

module group_control #(
  parameter int LANES = 3,
  parameter int CREDITS = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // Lane reports; the lanes run in lockstep, so lane 0 gives valid and sequence for all
  input  logic               lane_look_valid,
  input  logic [1:0]         lane_seq,
  input  logic               lane_last,
  input  logic [LANES-1:0]   lane_ok,

  // Group issue and pixel pop
  input  logic               grp_valid,
  input  logic [1:0]         grp_phase,
  input  logic               pix_pop,

  // Decision
  output logic               dec_confirm,
  output logic               dec_advance,
  output logic               dec_replay,
  output logic [1:0]         dec_seq,
  output logic               grp_hold,

  // Miss queue, counters and apply
  output logic [1:0]         oldest_seq,
  output logic               oldest_valid,
  output logic               replay_pulse,
  output logic               pipe_idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                 pop;
  logic                 judge;
  logic                 confirm;
  logic                 advance;
  logic                 replay;
  logic [CREDIT_BITS-1:0] credits;
  logic [2:0]           outstanding;
  logic [2:0]           outstanding_next;
  logic                 issue;
  logic                 hold_third;
  logic [2:0]           confirm_history;

  // Pixel pops, registered once at this end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= pix_pop;
    end
  end

  // The lane reports come straight from the lanes' registers, and the decision register
  // is their far end. The phases of a folded group share its sequence number, so the two
  // lookups behind a replayed one are told apart by time: their reports come in the two
  // cycles after the replay decision.
  assign judge = lane_look_valid & (lane_seq == oldest_seq) & ~dec_replay & ~hold_third;
  assign confirm = judge & (&lane_ok) & lane_last & ((credits != '0) | pop);
  assign advance = judge & (&lane_ok) & ~lane_last;
  assign replay = judge & ~confirm & ~advance;

  // Groups loaded into S7 and not yet confirmed. A folded group counts from its first phase,
  // so that its misses allocate while a replay holds its later phases in S6.
  assign issue = grp_valid & (grp_phase == 2'd0) & ~grp_hold;
  assign outstanding_next = outstanding + {2'b00, issue} - {2'b00, confirm};

  // Decision registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_confirm <= 1'b0;
      dec_advance <= 1'b0;
      dec_replay <= 1'b0;
      dec_seq <= 2'd0;
      oldest_seq <= 2'd0;
      oldest_valid <= 1'b0;
      outstanding <= 3'd0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      dec_confirm <= confirm;
      dec_advance <= advance;
      dec_replay <= replay;
      dec_seq <= lane_seq;
      oldest_seq <= oldest_seq + {1'b0, confirm};
      oldest_valid <= (outstanding_next != 3'd0);
      outstanding <= outstanding_next;
      credits <= credits + CREDIT_BITS'(pop) - CREDIT_BITS'(confirm);
    end
  end

  // Hold S6 while the decision and the two cycles after it reload S7 from the lanes'
  // history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_hold <= 1'b0;
      hold_third <= 1'b0;
    end else begin
      grp_hold <= replay | dec_replay | hold_third;
      hold_third <= dec_replay;
    end
  end

  assign replay_pulse = dec_replay;

  // A confirmed group is in the quad register and the three filter stages for four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_history <= 3'd0;
      pipe_idle <= 1'b1;
    end else begin
      confirm_history <= {confirm_history[1:0], dec_confirm};
      pipe_idle <= (outstanding_next == 3'd0) & ~confirm & ~dec_confirm & ~(|confirm_history);
    end
  end

endmodule
