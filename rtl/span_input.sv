// Span command input register with a skid entry (stage S0)

module span_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        applied,
  input  logic        apply_busy,
  input  logic        span_valid,
  output logic        span_ready,
  input  logic [63:0] span_data,
  output logic        span_accepted,
  output logic        command_valid,
  input  logic        command_ready,
  output logic [11:0] command_x,
  output logic [11:0] command_y,
  output logic [11:0] command_length,
  output logic        busy
);

  logic        applied_q;
  logic        apply_busy_q;
  logic        accept;
  logic        output_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [35:0] skid_data;
  logic [35:0] command_data;

  // Apply status arrives from the far end of the strip, so it is registered here first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_q <= 1'b0;
      apply_busy_q <= 1'b0;
    end else begin
      applied_q <= applied;
      apply_busy_q <= apply_busy;
    end
  end

  assign accept = span_valid & span_ready;
  assign output_free = ~command_valid | command_ready;

  // Skid entry fills only while the output entry is stalled
  assign skid_valid_next = output_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
      skid_valid <= 1'b0;
      command_valid <= 1'b0;
      span_accepted <= 1'b0;
    end else begin
      span_ready <= applied_q & ~apply_busy_q & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      span_accepted <= accept;
      if (output_free) begin
        command_valid <= skid_valid | accept;
      end
    end
  end

  // Command fields
  always_ff @(posedge clk) begin
    if (accept & ~output_free) begin
      skid_data <= span_data[35:0];
    end
    if (output_free & skid_valid) begin
      command_data <= skid_data;
    end else if (output_free & accept) begin
      command_data <= span_data[35:0];
    end
  end

  assign command_x = command_data[11:0];
  assign command_y = command_data[23:12];
  assign command_length = command_data[35:24];
  assign busy = command_valid | skid_valid;

endmodule
