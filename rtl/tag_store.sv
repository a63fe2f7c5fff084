// Master copy of the sixteen tile tags and the one register that broadcasts
// every tag write to the lanes. A slot counts down the rows still to be filled
// after its allocation, and turns VALID in the cycle after its last row's last
// fill write left fill_convert. Both then travel the same fill bus stages, so
// every lane sees VALID one cycle after that write.

module tag_store
  import shingle_pg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_timed_n,
  input  logic              apply_start,

  // Allocation from miss_queue
  input  logic              alloc_valid,
  input  logic [3:0]        alloc_slot,
  input  logic [15:0]       alloc_tile,
  input  logic [3:0]        alloc_rows,

  // Row completion from fill_convert
  input  logic              row_done_valid,
  input  logic [3:0]        row_done_slot,

  // Master tags
  output logic [15:0][1:0]  tag_state,
  output logic [15:0][15:0] tag_tile,
  output logic              broadcast_free,
  output logic              tag_pending,

  // Broadcast register, to the fill bus
  output logic              tag_wr_valid,
  output logic [3:0]        tag_wr_slot,
  output logic [15:0]       tag_wr_tile,
  output logic [1:0]        tag_wr_state,
  output logic              tag_wr_clear
);

  logic [15:0][3:0] rows_left;

  // Completion of the slot's last row
  logic tile_complete;

  assign tile_complete = row_done_valid && (rows_left[row_done_slot] == 4'd1);
  assign broadcast_free = !apply_start && !tile_complete;

  // Master tags and row counts
  always_ff @(posedge clk) begin
    if (!rst_timed_n || apply_start) begin
      for (int s = 0; s < TAGS; s++) begin
        tag_state[s] <= TAG_INVALID;
        rows_left[s] <= 4'd0;
      end
    end else begin
      if (row_done_valid) begin
        rows_left[row_done_slot] <= rows_left[row_done_slot] - 4'd1;
      end
      if (tile_complete) begin
        tag_state[row_done_slot] <= TAG_VALID;
      end
      if (alloc_valid) begin
        tag_state[alloc_slot] <= TAG_PENDING;
        rows_left[alloc_slot] <= alloc_rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      tag_tile[alloc_slot] <= alloc_tile;
    end
  end

  always_comb begin
    tag_pending = 1'b0;
    for (int s = 0; s < TAGS; s++) begin
      if (tag_state[s] == TAG_PENDING) begin
        tag_pending = 1'b1;
      end
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      tag_wr_valid <= 1'b0;
      tag_wr_clear <= 1'b1;
    end else begin
      tag_wr_valid <= !apply_start && (tile_complete || alloc_valid);
      tag_wr_clear <= apply_start;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_complete) begin
      tag_wr_slot <= row_done_slot;
      tag_wr_tile <= tag_tile[row_done_slot];
      tag_wr_state <= TAG_VALID;
    end else begin
      tag_wr_slot <= alloc_slot;
      tag_wr_tile <= alloc_tile;
      tag_wr_state <= TAG_PENDING;
    end
  end

  // Protocol checks
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || !row_done_valid || (tag_state[row_done_slot] == TAG_PENDING));
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || !alloc_valid || (broadcast_free && (tag_state[alloc_slot] != TAG_PENDING) && (alloc_rows != 4'd0)));

endmodule
