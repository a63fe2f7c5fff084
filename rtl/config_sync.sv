// Configuration and status crossing between the ring clock and the paint clock.
// An apply copies the register file into shadow registers and raises a four-phase request.
// The paint side stops span input, waits for the pipeline to drain, loads the shadow into
// the applied configuration and acknowledges once the divider is done. Status flows back by
// a second four-phase handshake that runs continuously and carries a held snapshot.

module config_sync
  import shingle_pg_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8
) (
  // Paint clock and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_paint_sync_n,

  // Ring clock and resets
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          rst_ring_sync_n,

  // Register file, ring side
  input  config_t       registers,
  input  logic          apply_pending,
  output logic          apply_clear,

  // Status copy, ring side
  output logic          status_applied,
  output logic          status_config_error,
  output logic          status_read_error,
  output logic          status_id_error,
  output logic          status_idle,
  output logic [31:0]   status_spans,
  output logic [31:0]   status_pixels,
  output logic [31:0]   status_fetches,
  output logic [31:0]   status_replays,

  // Apply, paint side
  input  logic          pipe_idle,
  input  logic          walker_idle,
  input  logic          fill_idle,
  output logic          apply_busy,
  output logic          apply_start,
  input  logic          apply_done,
  output config_t       cfg,
  output logic          applied,
  output logic          rst_both_n,

  // Events, paint side
  input  logic          span_accepted,
  input  logic [1:0]    pixels_delivered,
  input  logic          fetch_issued,
  input  logic          replay_decided,
  input  logic          read_error,
  input  logic          id_error
);

  // The error flag is the lowest bit of config_t and is computed here, so it is not carried
  localparam int FIELD_BITS = $bits(config_t) - 1;

  // Both resets must coincide for 50 ns in the paint domain and 60 ns in the ring domain
  localparam int PAINT_BOTH_CYCLES = 8;
  localparam int RING_BOTH_CYCLES = 3;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE,
    RING_FRESH,
    RING_CLEAR
  } ring_state_t;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_SETTLE,
    APPLY_CHECK,
    APPLY_START,
    APPLY_WAIT,
    APPLY_ACK
  } apply_state_t;

  // Ring side
  logic paint_reset_seen_n;
  logic ring_reset_port_n;
  logic [RING_BOTH_CYCLES-1:0] ring_both_history;
  logic ring_both_clear;
  logic acknowledge_seen;
  logic status_request_seen;
  ring_state_t ring_state;
  logic request;
  logic load_shadow;
  logic [FIELD_BITS-1:0] shadow;
  logic status_acknowledge;
  logic copy_status;
  logic [1:0] fresh_copies;

  // Paint side
  logic ring_reset_seen_n;
  logic paint_reset_port_n;
  logic [PAINT_BOTH_CYCLES-1:0] paint_both_history;
  logic request_seen;
  logic status_acknowledge_seen;
  apply_state_t apply_state;
  logic from_request;
  logic withdrawn;
  logic [3:0] settle_count;
  logic settled;
  logic pipe_idle_q;
  logic walker_idle_q;
  logic fill_idle_q;
  logic all_idle;
  logic enter_check;
  logic load_config;
  logic check_config;
  logic finish;
  logic apply_open;
  logic acknowledge;
  logic config_invalid;
  logic [16:0] row_bytes;
  logic [9:0] width_tiles;
  logic [31:0] live_spans;
  logic [31:0] live_pixels;
  logic [31:0] live_fetches;
  logic [31:0] live_replays;
  logic live_read_error;
  logic live_id_error;
  logic status_request;
  logic load_snapshot;
  logic snapshot_applied;
  logic snapshot_config_error;
  logic snapshot_read_error;
  logic snapshot_id_error;
  logic snapshot_idle;
  logic [31:0] snapshot_spans;
  logic [31:0] snapshot_pixels;
  logic [31:0] snapshot_fetches;
  logic [31:0] snapshot_replays;

  // Synchronizers into the ring domain
  // They have no reset, so after a reset of either side they show the other side's
  // present state at once instead of a stale reset value.
  bit_sync u_paint_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (paint_reset_seen_n)
  );

  bit_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bit_sync u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // Own reset port, delayed like the other side's copy
  bit_sync u_ring_port_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_port_n)
  );

  // Synchronizers into the paint domain
  bit_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_seen_n)
  );

  bit_sync u_paint_port_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (paint_reset_port_n)
  );

  bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  bit_sync u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // Both resets, ring side
  // Both ports are compared through equal two-flop delays, and the clear waits until they
  // have been low together for RING_BOTH_CYCLES, so resets that only follow each other closely
  // never count as both.
  always_ff @(posedge ring_clk) begin
    ring_both_history <= {ring_both_history[RING_BOTH_CYCLES-2:0], !ring_reset_port_n & !paint_reset_seen_n};
    ring_both_clear <= &ring_both_history;
  end

  // Apply request, ring side
  assign load_shadow = rst_ring_sync_n & (ring_state == RING_IDLE) & apply_pending & !acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_sync_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      apply_clear <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (load_shadow) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            ring_state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_seen) begin
            ring_state <= RING_FRESH;
          end
        end
        RING_FRESH: begin
          if (fresh_copies == 2'd2) begin
            apply_clear <= 1'b1;
            ring_state <= RING_CLEAR;
          end
        end
        default: begin
          apply_clear <= 1'b0;
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Fresh status count
  // CONTROL.APPLY clears only after the second status copy that follows the
  // acknowledge, because the first may hold a snapshot taken before the apply finished.
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_sync_n) begin
      fresh_copies <= 2'd0;
    end else if (ring_state == RING_REQUEST) begin
      fresh_copies <= 2'd0;
    end else if (copy_status && (fresh_copies != 2'd2)) begin
      fresh_copies <= fresh_copies + 2'd1;
    end
  end

  // Shadow registers
  always_ff @(posedge ring_clk) begin
    if (ring_both_clear) begin
      shadow <= '0;
    end else if (load_shadow) begin
      shadow <= registers[FIELD_BITS:1];
    end
  end

  // Status copy, ring side
  assign copy_status = rst_ring_sync_n & status_request_seen & !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_sync_n) begin
      status_acknowledge <= 1'b0;
    end else if (copy_status) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_both_clear) begin
      status_applied <= 1'b0;
      status_config_error <= 1'b0;
      status_read_error <= 1'b0;
      status_id_error <= 1'b0;
      status_idle <= 1'b0;
      status_spans <= '0;
      status_pixels <= '0;
      status_fetches <= '0;
      status_replays <= '0;
    end else if (copy_status) begin
      status_applied <= snapshot_applied;
      status_config_error <= snapshot_config_error;
      status_read_error <= snapshot_read_error;
      status_id_error <= snapshot_id_error;
      status_idle <= snapshot_idle;
      status_spans <= snapshot_spans;
      status_pixels <= snapshot_pixels;
      status_fetches <= snapshot_fetches;
      status_replays <= snapshot_replays;
    end
  end

  // Both resets, paint side
  always_ff @(posedge clk) begin
    paint_both_history <= {paint_both_history[PAINT_BOTH_CYCLES-2:0], !paint_reset_port_n & !ring_reset_seen_n};
    rst_both_n <= ~&paint_both_history;
  end

  // Idle inputs
  always_ff @(posedge clk) begin
    if (!rst_paint_sync_n) begin
      pipe_idle_q <= 1'b0;
      walker_idle_q <= 1'b0;
      fill_idle_q <= 1'b0;
    end else begin
      pipe_idle_q <= pipe_idle;
      walker_idle_q <= walker_idle;
      fill_idle_q <= fill_idle;
    end
  end

  assign all_idle = pipe_idle_q & walker_idle_q & fill_idle_q;

  // Apply, paint side
  // The settle wait covers the spans already on their way while span_ready falls.
  assign settled = (settle_count == 4'(SETTLE_CYCLES - 1));
  assign enter_check = rst_paint_sync_n & (apply_state == APPLY_SETTLE) & settled & all_idle & (request_seen | !from_request);
  assign load_config = enter_check & from_request;
  assign check_config = rst_paint_sync_n & (apply_state == APPLY_CHECK);
  assign finish = rst_paint_sync_n & (apply_state == APPLY_WAIT) & apply_done;

  always_ff @(posedge clk) begin
    if (!rst_paint_sync_n) begin
      apply_state <= APPLY_IDLE;
      from_request <= 1'b0;
      settle_count <= 4'd0;
      apply_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          settle_count <= 4'd0;
          if (request_seen) begin
            from_request <= 1'b1;
            apply_state <= APPLY_SETTLE;
          end else if (apply_open) begin
            from_request <= 1'b0;
            apply_state <= APPLY_SETTLE;
          end
        end
        APPLY_SETTLE: begin
          if (!settled) begin
            settle_count <= settle_count + 4'd1;
          end
          if (from_request && !request_seen) begin
            apply_state <= APPLY_IDLE;
          end else if (enter_check) begin
            apply_state <= APPLY_CHECK;
          end
        end
        APPLY_CHECK: begin
          apply_start <= 1'b1;
          apply_state <= APPLY_START;
        end
        APPLY_START: begin
          apply_start <= 1'b0;
          apply_state <= APPLY_WAIT;
        end
        APPLY_WAIT: begin
          if (apply_done && from_request && !withdrawn && request_seen) begin
            acknowledge <= 1'b1;
            apply_state <= APPLY_ACK;
          end else if (apply_done) begin
            apply_state <= APPLY_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            apply_state <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  // Withdrawn request
  // A request that falls after the load was taken back by a ring reset. The apply
  // still finishes but is not acknowledged, since the ring may already ask for the next.
  always_ff @(posedge clk) begin
    if (!rst_paint_sync_n) begin
      withdrawn <= 1'b0;
    end else if (apply_state == APPLY_IDLE) begin
      withdrawn <= 1'b0;
    end else if (!request_seen && (apply_state != APPLY_SETTLE) && (apply_state != APPLY_ACK)) begin
      withdrawn <= 1'b1;
    end
  end

  // Span input stops from the request until the apply is done
  assign apply_busy = apply_open | ((apply_state != APPLY_ACK) & ((apply_state != APPLY_IDLE) | request_seen));

  // Configuration check
  assign width_tiles = 10'(({1'b0, cfg.width} + 13'd7) >> 3);

  always_comb begin
    case (cfg.format)
      FORMAT_ARGB8888: row_bytes = {2'd0, width_tiles, 5'd0};
      FORMAT_A8: row_bytes = {4'd0, width_tiles, 3'd0};
      default: row_bytes = {3'd0, width_tiles, 4'd0};
    endcase
  end

  assign config_invalid = (cfg.base[4:0] != 5'd0)
                        | (cfg.pitch[4:0] != 5'd0)
                        | ({1'b0, cfg.pitch} < row_bytes)
                        | (cfg.width == 12'd0)
                        | (cfg.width > 12'd2048)
                        | (cfg.height == 12'd0)
                        | (cfg.height > 12'd2048)
                        | (cfg.format > FORMAT_A8)
                        | (cfg.wrap_u > WRAP_MIRROR)
                        | (cfg.wrap_v > WRAP_MIRROR);

  // Applied configuration
  // It survives a paint reset alone. The load enable comes from the clock-timed reset's
  // state machine, so the reset's assertion can never load part of the shadow.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      cfg <= '0;
    end else begin
      if (load_config) begin
        cfg[FIELD_BITS:1] <= shadow;
      end
      if (check_config) begin
        cfg.error <= config_invalid;
      end
    end
  end

  // Apply progress
  // An apply cut short by a paint reset after its load leaves apply_open set, and the
  // state machine then starts the divider again on the configuration already loaded.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      apply_open <= 1'b0;
      applied <= 1'b0;
    end else if (enter_check) begin
      apply_open <= 1'b1;
    end else if (finish) begin
      apply_open <= 1'b0;
      applied <= 1'b1;
    end
  end

  // Counters and sticky errors
  status_counters u_status_counters (
    .clk              (clk),
    .rst_sync_n       (rst_paint_sync_n),
    .clear_errors     (apply_start),
    .span_accepted    (span_accepted),
    .pixels_delivered (pixels_delivered),
    .fetch_issued     (fetch_issued),
    .replay_decided   (replay_decided),
    .read_error       (read_error),
    .id_error         (id_error),
    .count_spans      (live_spans),
    .count_pixels     (live_pixels),
    .count_fetches    (live_fetches),
    .count_replays    (live_replays),
    .read_error_seen  (live_read_error),
    .id_error_seen    (live_id_error)
  );

  // Status snapshot, paint side
  // A new snapshot is loaded only with both request and acknowledge low, so the ring
  // side always copies a held snapshot.
  assign load_snapshot = rst_paint_sync_n & !status_request & !status_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_paint_sync_n) begin
      status_request <= 1'b0;
    end else if (load_snapshot) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      snapshot_applied <= 1'b0;
      snapshot_config_error <= 1'b0;
      snapshot_read_error <= 1'b0;
      snapshot_id_error <= 1'b0;
      snapshot_idle <= 1'b0;
      snapshot_spans <= '0;
      snapshot_pixels <= '0;
      snapshot_fetches <= '0;
      snapshot_replays <= '0;
    end else if (load_snapshot) begin
      snapshot_applied <= applied;
      snapshot_config_error <= cfg.error;
      snapshot_read_error <= live_read_error;
      snapshot_id_error <= live_id_error;
      snapshot_idle <= all_idle;
      snapshot_spans <= live_spans;
      snapshot_pixels <= live_pixels;
      snapshot_fetches <= live_fetches;
      snapshot_replays <= live_replays;
    end
  end

endmodule
