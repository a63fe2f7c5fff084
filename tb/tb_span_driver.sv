// Span command driver: offers queued spans and reports each accepted one

module tb_span_driver
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic [63:0] cycle,
  input  logic [1:0]  apply_phase,
  output logic        span_valid,
  input  logic        span_ready,
  output logic [63:0] span_data,
  output logic        accept_valid,
  output span_meta_t  accept_meta
);

  int errors = 0;
  bit trace = 1'b0;
  int gap_percent = 0;
  logic [31:0] random_state = 32'h5eed_0001;
  span_entry_t queue[$];
  span_entry_t current = '0;
  int accepted_count = 0;
  int accepted_since_reset = 0;
  int ready_while_reset = 0;

  initial begin
    span_valid = 1'b0;
    span_data = '0;
    accept_valid = 1'b0;
    accept_meta = '0;
  end

  task automatic fail(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH ERROR span t=%0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic push(input span_entry_t entry);
    queue.push_back(entry);
  endtask

  function automatic int pending();
    return queue.size() + int'(span_valid);
  endfunction

  always @(posedge clk) begin
    logic offering;
    offering = span_valid;
    accept_valid <= 1'b0;

    // No transfer while the paint side is in reset
    if (!rst_n) begin
      accepted_since_reset = 0;
      if (checks_on && span_ready !== 1'b0) begin
        ready_while_reset++;
        fail("span_ready is not low while the paint side is in reset");
      end
    end else begin
      if (checks_on && span_ready !== 1'b0 && span_ready !== 1'b1) begin
        fail("span_ready is unknown");
      end
      if (span_valid && span_ready === 1'b1) begin
        span_meta_t meta;
        meta.data = current.data;
        meta.id = current.id;
        meta.first_offset = current.first_offset;
        meta.second_offset = current.second_offset;
        meta.length = current.length;
        meta.measure = current.measure;
        meta.window = current.window;
        meta.alternatives = apply_phase;
        meta.accept_cycle = cycle;
        accept_valid <= 1'b1;
        accept_meta <= meta;
        if (trace) begin
          $display("trace t=%0t cycle %0d span %h accepted", $realtime, cycle, current.data);
        end
        accepted_count++;
        accepted_since_reset++;
        offering = 1'b0;
      end
    end

    // Next span, after an optional gap
    if (!offering && queue.size() > 0 && !chance(random_state, gap_percent)) begin
      current = queue.pop_front();
      offering = 1'b1;
      span_data <= current.data;
    end
    span_valid <= offering;
  end

endmodule
