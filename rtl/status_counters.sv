// Event counters and sticky error flags of the paint domain

module status_counters (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          clear_errors,

  // Events
  input  logic          span_accepted,
  input  logic [1:0]    pixels_delivered,
  input  logic          fetch_issued,
  input  logic          replay_decided,
  input  logic          read_error,
  input  logic          id_error,

  // Counts and flags
  output logic [31:0]   count_spans,
  output logic [31:0]   count_pixels,
  output logic [31:0]   count_fetches,
  output logic [31:0]   count_replays,
  output logic          read_error_seen,
  output logic          id_error_seen
);

  logic span_q;
  logic [1:0] pixels_q;
  logic fetch_q;
  logic replay_q;
  logic read_error_q;
  logic id_error_q;

  // Event registers
  // The events come from across the strip, so they are registered here first.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      span_q <= 1'b0;
      pixels_q <= 2'd0;
      fetch_q <= 1'b0;
      replay_q <= 1'b0;
      read_error_q <= 1'b0;
      id_error_q <= 1'b0;
    end else begin
      span_q <= span_accepted;
      pixels_q <= pixels_delivered;
      fetch_q <= fetch_issued;
      replay_q <= replay_decided;
      read_error_q <= read_error;
      id_error_q <= id_error;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_spans <= '0;
      count_pixels <= '0;
      count_fetches <= '0;
      count_replays <= '0;
    end else begin
      count_spans <= count_spans + {31'd0, span_q};
      count_pixels <= count_pixels + {30'd0, pixels_q};
      count_fetches <= count_fetches + {31'd0, fetch_q};
      count_replays <= count_replays + {31'd0, replay_q};
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_error_seen <= 1'b0;
      id_error_seen <= 1'b0;
    end else if (clear_errors) begin
      read_error_seen <= 1'b0;
      id_error_seen <= 1'b0;
    end else begin
      read_error_seen <= read_error_seen | read_error_q;
      id_error_seen <= id_error_seen | id_error_q;
    end
  end

endmodule
