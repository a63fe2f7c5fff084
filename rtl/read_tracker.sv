// AXI read tracker and R-channel front end. Each of the eight read IDs has an
// outstanding flag, a count of beats still due and a stale flag. A paint reset
// alone marks every outstanding ID stale, and its beats are then accepted and
// dropped until it drains. Only both resets together clear the tracker. Nothing
// here sees an asynchronous reset, so axi_rready and the counts change only at
// clock edges.

module read_tracker
  import shingle_pg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_timed_n,
  input  logic         rst_both,
  input  config_t      cfg,

  // AR register, observed
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [3:0]   ar_slot,
  input  logic [2:0]   ar_row,
  input  logic         ar_stale,

  // AXI R channel
  input  logic         axi_rvalid,
  input  logic [2:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  output logic         axi_rready,

  // Read slots
  output logic [7:0]   id_outstanding,
  output logic         tracker_idle,

  // Beat to fill_convert
  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic         beat_error,
  output logic [3:0]   beat_slot,
  output logic [2:0]   beat_row,
  output logic [1:0]   beat_index,
  output logic         beat_last,

  // Sticky error pulses
  output logic         id_error,
  output logic         read_error
);

  // Beats per row and cycles per beat
  logic [2:0] beats_per_row;
  logic [1:0] extra_cycles;

  always_comb begin
    case (cfg.format)
      FORMAT_ARGB8888: begin
        beats_per_row = 3'd4;
        extra_cycles = 2'd0;
      end
      FORMAT_A8: begin
        beats_per_row = 3'd1;
        extra_cycles = 2'd3;
      end
      default: begin
        beats_per_row = 3'd2;
        extra_cycles = 2'd1;
      end
    endcase
  end

  // Ready rhythm
  // A beat is converted two texels a cycle, so after each accepted beat of a
  // 16-bit or A8 texture axi_rready stays low for one or three cycles. In a
  // paint reset alone it stays high, so that old beats keep draining.
  logic       beat_accepted;
  logic [1:0] hold_cycles;

  assign beat_accepted = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (rst_both) begin
      axi_rready <= 1'b0;
      hold_cycles <= 2'd0;
    end else if (!rst_timed_n) begin
      axi_rready <= 1'b1;
      hold_cycles <= 2'd0;
    end else if (beat_accepted) begin
      axi_rready <= (extra_cycles == 2'd0);
      hold_cycles <= extra_cycles;
    end else if (hold_cycles != 2'd0) begin
      axi_rready <= (hold_cycles == 2'd1);
      hold_cycles <= hold_cycles - 2'd1;
    end else begin
      axi_rready <= 1'b1;
    end
  end

  // Capture
  logic        capture_valid;
  logic [2:0]  capture_id;
  logic [63:0] capture_data;
  logic [1:0]  capture_resp;

  always_ff @(posedge clk) begin
    if (rst_both) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= beat_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accepted) begin
      capture_id <= axi_rid;
      capture_data <= axi_rdata;
      capture_resp <= axi_rresp;
    end
  end

  // Per-ID state
  logic [7:0]      outstanding;
  logic [7:0]      stale;
  logic [7:0][2:0] beats_left;
  logic [7:0][3:0] slot_of;
  logic [7:0][2:0] row_of;

  logic ar_accepted;
  logic beat_hit;
  logic beat_stray;
  logic beat_keep;
  logic beat_final;

  assign ar_accepted = axi_arvalid && axi_arready;
  assign beat_hit = capture_valid && outstanding[capture_id];
  assign beat_stray = capture_valid && !outstanding[capture_id];
  assign beat_keep = beat_hit && !stale[capture_id];
  assign beat_final = (beats_left[capture_id] == 3'd1);

  always_ff @(posedge clk) begin
    if (rst_both) begin
      outstanding <= '0;
      stale <= '0;
      for (int i = 0; i < READ_IDS; i++) begin
        beats_left[i] <= 3'd0;
      end
    end else begin
      if (beat_hit) begin
        beats_left[capture_id] <= beats_left[capture_id] - 3'd1;
        if (beat_final) begin
          outstanding[capture_id] <= 1'b0;
          stale[capture_id] <= 1'b0;
        end
      end
      if (!rst_timed_n) begin
        for (int i = 0; i < READ_IDS; i++) begin
          if (outstanding[i] && !(beat_hit && beat_final && capture_id == 3'(i))) begin
            stale[i] <= 1'b1;
          end
        end
      end
      if (ar_accepted) begin
        outstanding[axi_arid] <= 1'b1;
        stale[axi_arid] <= ar_stale || !rst_timed_n;
        beats_left[axi_arid] <= 3'(axi_arlen) + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accepted) begin
      slot_of[axi_arid] <= ar_slot;
      row_of[axi_arid] <= ar_row;
    end
  end

  assign id_outstanding = outstanding;
  assign tracker_idle = !capture_valid && (outstanding == 8'd0);

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      beat_valid <= 1'b0;
      id_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      beat_valid <= beat_keep;
      id_error <= beat_stray;
      read_error <= beat_keep && (capture_resp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_keep) begin
      beat_data <= capture_data;
      beat_error <= (capture_resp != 2'b00);
      beat_slot <= slot_of[capture_id];
      beat_row <= row_of[capture_id];
      beat_index <= 2'(beats_per_row - beats_left[capture_id]);
      beat_last <= beat_final;
    end
  end

  // Protocol checks
  assert property (@(posedge clk) (rst_both !== 1'b0) || !ar_accepted || !outstanding[axi_arid]);
  assert property (@(posedge clk) (rst_both !== 1'b0) || (rst_timed_n !== 1'b1) || !ar_accepted || ar_stale || (axi_arlen == 8'(beats_per_row - 3'd1)));

endmodule
