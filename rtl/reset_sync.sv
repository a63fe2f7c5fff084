// Reset synchronizer: asserts at once, releases after two clock edges.
// Two more flops without a reset give a copy that asserts and releases at clock
// edges only, for logic that must never see an asynchronous edge mid-transfer.
// The assertion reaches them at any time, so the second of them resolves it.

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_timed_n
);

  logic first_stage;
  logic second_stage;
  logic timed_first_stage;
  logic timed_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    timed_first_stage <= second_stage;
    timed_stage <= timed_first_stage;
  end

  // Scan bypass
  assign rst_n = test_mode ? rst_in_n : second_stage;
  assign rst_timed_n = test_mode ? rst_in_n : timed_stage;

endmodule
