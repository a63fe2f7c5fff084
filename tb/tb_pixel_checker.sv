// Pixel checker: compares every pixel group with the reference model, in span order

module tb_pixel_checker
  import tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checks_on,
  input  logic [63:0]           cycle,
  input  logic                  accept_valid,
  input  span_meta_t            accept_meta,
  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic [LANES-1:0]      pix_mask,
  input  logic [32*LANES-1:0]   pix_data
);

  int errors = 0;
  int ready_percent = 100;
  logic [31:0] random_state = 32'hface_0001;

  // Expected pixels of every loaded case
  logic [31:0] pool[POOL_PIXELS];
  int pool_used = 0;

  span_meta_t pending[$];
  int position = 0;
  logic [1:0] candidates = '0;
  logic [1:0] last_choice = USE_FIRST;

  // Counts
  longint pixels_total = 0;
  longint pixels_since_reset = 0;
  int spans_done = 0;
  int spans_first = 0;
  int spans_second = 0;
  int spans_flushed = 0;

  // Figures
  longint window_pixels = 0;
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  int latency_max = -1;
  int latency_count = 0;
  int measured_latency = -1;

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [LANES-1:0] previous_mask = '0;
  logic [32*LANES-1:0] previous_data = '0;

  initial begin
    pix_ready = 1'b1;
    for (int index = 0; index < POOL_PIXELS; index++) begin
      pool[index] = 32'h0;
    end
  end

  task automatic fail(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH ERROR pixel t=%0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  // Loads a case's pixels and returns their place in the pool
  task automatic load(input string path, input int count, output int offset);
    offset = pool_used;
    if (count > 0) begin
      if (pool_used + count > POOL_PIXELS) begin
        fail("pixel pool full");
      end else begin
        $readmemh(path, pool, pool_used, pool_used + count - 1);
      end
    end
    pool_used += count;
  endtask

  // Spans after this may again use the first settings
  task automatic new_epoch();
    last_choice = USE_FIRST;
    spans_first = 0;
    spans_second = 0;
  endtask

  function automatic int outstanding();
    return pending.size();
  endfunction

  function automatic string describe(input span_meta_t meta);
    return $sformatf("span %0d.%0d (x %0d, y %0d, length %0d)", meta.id[15:8], meta.id[7:0],
                     meta.data[11:0], meta.data[23:12], meta.data[35:24]);
  endfunction

  task automatic retire_head();
    span_meta_t head;
    head = pending.pop_front();
    position = 0;
    spans_done++;
    if (head.length == 0) begin
      return;
    end
    if (candidates == USE_FIRST) begin
      spans_first++;
    end else if (candidates == USE_SECOND) begin
      spans_second++;
    end
    if (head.alternatives == (USE_FIRST | USE_SECOND) && last_choice == USE_SECOND && candidates == USE_FIRST) begin
      fail($sformatf("%s painted with the old settings after a span with the new ones", describe(head)));
    end
    if (candidates == USE_SECOND) begin
      last_choice = USE_SECOND;
    end else if (candidates == USE_FIRST) begin
      last_choice = USE_FIRST;
    end
  endtask

  task automatic check_group();
    span_meta_t head;
    logic [LANES-1:0] expected_mask;
    logic [1:0] agreeing;
    head = pending[0];
    if (position == 0) begin
      candidates = head.alternatives;
      if (head.measure) begin
        int latency;
        latency = int'(cycle - head.accept_cycle);
        latency_count++;
        measured_latency = latency;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
    agreeing = candidates;
    for (int lane = 0; lane < LANES; lane++) begin
      expected_mask[lane] = position + lane < int'(head.length);
    end
    if (pix_mask !== expected_mask) begin
      fail($sformatf("%s pixel %0d: mask %b, expected %b", describe(head), position, pix_mask, expected_mask));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_mask[lane]) begin
        logic [31:0] got;
        got = pix_data[32 * lane +: 32];
        if (candidates[0] && got !== pool[head.first_offset + position + lane]) begin
          agreeing[0] = 1'b0;
        end
        if (candidates[1] && got !== pool[head.second_offset + position + lane]) begin
          agreeing[1] = 1'b0;
        end
      end
    end
    if (agreeing == 2'b00) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_mask[lane] && (!candidates[0] || pix_data[32 * lane +: 32] !== pool[head.first_offset + position + lane])
            && (!candidates[1] || pix_data[32 * lane +: 32] !== pool[head.second_offset + position + lane])) begin
          fail($sformatf("%s pixel %0d lane %0d: got %h, expected %h%s", describe(head), position + lane, lane,
                         pix_data[32 * lane +: 32],
                         candidates[0] ? pool[head.first_offset + position + lane] : pool[head.second_offset + position + lane],
                         candidates == 2'b11 ? $sformatf(" or %h", pool[head.second_offset + position + lane]) : ""));
        end
      end
    end else begin
      candidates = agreeing;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_mask[lane]) begin
        pixels_total++;
        pixels_since_reset++;
      end
    end
    position += LANES;
    if (position >= int'(head.length)) begin
      retire_head();
    end
  endtask

  // Throughput window: pixels of spans flagged for measurement, first to last pixel
  task automatic count_window(input int pixels);
    if (window_first_cycle < 0) begin
      window_first_cycle = cycle;
    end
    window_last_cycle = cycle;
    window_pixels += pixels;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_on && (pix_valid !== 1'b0 || pix_mask !== '0)) begin
        fail($sformatf("pix_valid %b and pix_mask %b while the paint side is in reset", pix_valid, pix_mask));
      end
      spans_flushed += pending.size();
      pending.delete();
      position = 0;
      pixels_since_reset = 0;
      previous_valid <= 1'b0;
    end else begin
      if (accept_valid) begin
        pending.push_back(accept_meta);
      end
      while (pending.size() > 0 && pending[0].length == 0) begin
        retire_head();
      end
      if (checks_on && ((pix_valid !== 1'b0 && pix_valid !== 1'b1) || $isunknown(pix_mask))) begin
        fail($sformatf("pix_valid %b or pix_mask %b is unknown", pix_valid, pix_mask));
      end
      if (checks_on && previous_valid && !previous_ready
          && (pix_valid !== 1'b1 || pix_mask !== previous_mask || pix_data !== previous_data)) begin
        fail("pixel group changed before it was taken");
      end
      if (pix_valid === 1'b1 && pix_ready) begin
        if (pending.size() == 0) begin
          fail($sformatf("pixel group with no span pending: mask %b data %h", pix_mask, pix_data));
        end else begin
          span_meta_t head;
          int pixels;
          head = pending[0];
          pixels = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            pixels += int'(position + lane < int'(head.length));
          end
          if (head.window) begin
            count_window(pixels);
          end
          check_group();
        end
      end
      previous_valid <= pix_valid === 1'b1;
      previous_ready <= pix_ready;
      previous_mask <= pix_mask;
      previous_data <= pix_data;
    end
    pix_ready <= !chance(random_state, 100 - ready_percent);
  end

endmodule
