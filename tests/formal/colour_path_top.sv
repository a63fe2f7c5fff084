// Harness of the colour check's two-cycle proof: the configuration synchronizer behind the paint
// reset synchronizer, as the top connects them, with every other input free
module colour_path_top
  import shingle_pg_pkg::*;
(
  input  logic    clk,
  input  logic    ring_clk,
  input  logic    rst_n,
  input  logic    ring_rst_n,
  input  logic    rst_ring_sync_n,
  input  config_t registers,
  input  logic    apply_pending,
  input  logic    pipe_idle,
  input  logic    output_idle,
  input  logic    walker_idle,
  input  logic    fill_idle,
  input  logic    apply_done,
  input  logic    span_accepted,
  input  logic [1:0] pixels_delivered,
  input  logic    fetch_issued,
  input  logic    replay_decided,
  input  logic    read_error,
  input  logic    id_error
);

  logic rst_paint_n;
  logic [3:0] cycle = 4'd0;

  // Both resets from the start, long enough to clear both domains
  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < 4'd12) begin
      assume (!rst_n && !ring_rst_n);
    end
  end

  logic rst_paint_timed_n;

  reset_sync u_paint_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_n(rst_paint_n),
    .rst_timed_n(rst_paint_timed_n)
  );

  config_sync u_config_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_paint_sync_n(rst_paint_timed_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_ring_sync_n(rst_ring_sync_n),
    .registers(registers),
    .apply_pending(apply_pending),
    .apply_clear(),
    .status_applied(),
    .status_config_error(),
    .status_read_error(),
    .status_id_error(),
    .status_idle(),
    .status_spans(),
    .status_pixels(),
    .status_fetches(),
    .status_replays(),
    .pipe_idle(pipe_idle),
    .output_idle(output_idle),
    .walker_idle(walker_idle),
    .fill_idle(fill_idle),
    .apply_busy(),
    .apply_start(),
    .apply_done(apply_done),
    .cfg(),
    .applied(),
    .rst_both_n(),
    .span_accepted(span_accepted),
    .pixels_delivered(pixels_delivered),
    .fetch_issued(fetch_issued),
    .replay_decided(replay_decided),
    .read_error(read_error),
    .id_error(id_error)
  );

endmodule
