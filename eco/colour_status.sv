// STATUS.COLOUR_ERROR of revision shingle_pg_modulate_status, built from spare cells.
// The paint side keeps the verdict of the last apply's colour check, cleared and set on the edges
// on which cfg.error takes its parts, and copies it into the status snapshot with the rest of the
// snapshot. The ring side copies the snapshot with the status copy and sets bit 6 of a STATUS
// read in the response that the ring node registers.

module colour_status #(
  parameter logic [5:0] NODE_ID = 6'h21
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        colour_invalid,
  input  logic        rst_paint_sync_n,
  input  logic [2:0]  apply_state,
  input  logic        rst_both_n,
  input  logic        status_request,
  input  logic        status_acknowledge_seen,
  input  logic        rst_ring_sync_n,
  input  logic        status_request_seen,
  input  logic        status_acknowledge,
  input  logic        ring_both_clear,
  input  logic [15:0] message,
  input  logic        read_data,
  output logic        read_data_status
);

  // State codes of APPLY_CHECK and APPLY_START and message fields, as in config_sync and ring_node
  localparam logic [2:0] APPLY_CHECK = 3'd2;
  localparam logic [2:0] APPLY_START = 3'd3;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  logic check_config;
  logic check_colour;
  logic load_snapshot;
  logic copy_status;
  logic status_read;
  logic colour_error;
  logic snapshot_colour_error;
  logic status_colour_error;

  assign check_config = rst_paint_sync_n & (apply_state == APPLY_CHECK);
  assign check_colour = rst_paint_sync_n & (apply_state == APPLY_START);
  assign load_snapshot = rst_paint_sync_n & !status_request & !status_acknowledge_seen;
  assign copy_status = rst_ring_sync_n & status_request_seen & !status_acknowledge;

  // Paint side
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      colour_error <= 1'b0;
    end else if (check_config) begin
      colour_error <= 1'b0;
    end else if (check_colour && colour_invalid) begin
      colour_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      snapshot_colour_error <= 1'b0;
    end else if (load_snapshot) begin
      snapshot_colour_error <= colour_error;
    end
  end

  // Ring side
  always_ff @(posedge ring_clk) begin
    if (ring_both_clear) begin
      status_colour_error <= 1'b0;
    end else if (copy_status) begin
      status_colour_error <= snapshot_colour_error;
    end
  end

  // A STATUS read of this node holds 0 in bit 6 of the final revision's response, so the bit
  // is ORed in there and every other message keeps its value.
  assign status_read = (message == {OP_READ, NODE_ID, ADDR_STATUS});
  assign read_data_status = read_data | (status_read & status_colour_error);

endmodule
