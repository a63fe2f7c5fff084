// Self-checking top-level testbench of the paint generator
`timescale 1ns/1ps

module shingle_pg_tb;
  import tb_pkg::*;

  // Clocks and resets
  real clk_period_ns = 6.313;
  real ring_period_ns = 20.0;
  real reset_ns = 200.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fabric_reset = 1'b1;
  logic checks_on = 1'b0;
  logic [63:0] cycle = '0;
  logic [1:0] apply_phase = USE_FIRST;

  string test_name = "";
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  int paint_resets = 0;
  int paint_resets_at_apply = 0;
  bit fetch_count_exact = 1'b1;
  bit id_error_expected = 1'b0;
  real watchdog_ns = 2.0e6;

  // Design ports
  logic        span_valid;
  logic        span_ready;
  logic [63:0] span_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [LANES-1:0] pix_mask;
  logic [32*LANES-1:0] pix_data;
  logic [2:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [2:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [47:0] ring_out_data;
  logic [15:0] scan_out;
  logic        accept_valid;
  span_meta_t  accept_meta;

  shingle_pg dut (
    .clk(clk),
    .rst_n(rst_n),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_mask(pix_mask),
    .pix_data(pix_data),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  tb_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .checks_on(checks_on),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  tb_span_driver u_spans (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .apply_phase(apply_phase),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .accept_valid(accept_valid),
    .accept_meta(accept_meta)
  );

  tb_pixel_checker u_pixels (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .accept_valid(accept_valid),
    .accept_meta(accept_meta),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_mask(pix_mask),
    .pix_data(pix_data)
  );

  tb_axi_memory u_memory (
    .clk(clk),
    .fabric_reset(fabric_reset),
    .cycle(cycle),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  tb_axi_monitor u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .fabric_reset(fabric_reset),
    .cycle(cycle),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Clock generation
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 64'd1;
  end

  // Errors of every part of the bench
  function automatic int total_errors();
    return errors + u_ring.errors + u_spans.errors + u_pixels.errors + u_memory.errors + u_axi.errors;
  endfunction

  task automatic fail(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH ERROR t=%0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic finish_run();
    int count;
    count = total_errors();
    checks_on = 1'b0;
    wait_ns(1.0);
    $display("bench: test %s, %0d cycles, %0d pixels checked, %0d spans, %0d reads, %0d errors",
             test_name, cycle, u_pixels.pixels_total, u_pixels.spans_done, u_axi.requests, count);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Too many errors or no end in sight
  always @(posedge clk) begin
    if (checks_on && total_errors() > 40) begin
      $display("bench: stopping after too many errors");
      finish_run();
    end
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("BENCH ERROR watchdog: test %s still running at %0t", test_name, $realtime);
    errors++;
    finish_run();
  end

  // Case store
  string slot_name[SLOTS];
  logic [31:0] header[SLOTS * HEADER_WORDS];
  logic [39:0] config_words[SLOTS * SLOT_CONFIG];
  logic [63:0] span_words[SLOTS * SLOT_SPANS];
  int span_offset[SLOTS * SLOT_SPANS];
  int span_length[SLOTS * SLOT_SPANS];

  function automatic int field(input int slot, input int index);
    return int'(header[slot * HEADER_WORDS + index]);
  endfunction

  function automatic bit config_error(input int slot);
    logic [31:0] status;
    status = header[slot * HEADER_WORDS + HEADER_STATUS];
    return status[STATUS_CONFIG_ERROR];
  endfunction

  function automatic string case_path(input string name, input string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  task automatic load_case(input int slot, input string name);
    int offset;
    int count;
    bit valid;
    slot_name[slot] = name;
    $readmemh(case_path(name, "case.hex"), header, slot * HEADER_WORDS, slot * HEADER_WORDS + HEADER_WORDS - 1);
    if (field(slot, 0) != HEADER_VERSION) begin
      fail($sformatf("case %s could not be read, or is of another layout", name));
      finish_run();
    end
    $readmemh(case_path(name, "config.hex"), config_words, slot * SLOT_CONFIG,
              slot * SLOT_CONFIG + field(slot, HEADER_CONFIG_WRITES) - 1);
    count = field(slot, HEADER_SPANS);
    if (count > SLOT_SPANS) begin
      fail($sformatf("case %s has too many spans", name));
      count = SLOT_SPANS;
    end
    $readmemh(case_path(name, "spans.hex"), span_words, slot * SLOT_SPANS, slot * SLOT_SPANS + count - 1);
    u_pixels.load(case_path(name, "pixels.hex"), field(slot, HEADER_PIXELS), offset);
    valid = !config_error(slot);
    for (int index = 0; index < count; index++) begin
      span_offset[slot * SLOT_SPANS + index] = offset;
      span_length[slot * SLOT_SPANS + index] = valid ? int'(span_words[slot * SLOT_SPANS + index][35:24]) : 0;
      offset += span_length[slot * SLOT_SPANS + index];
    end
    u_axi.load_rows(slot, case_path(name, "rows.hex"), field(slot, HEADER_ROWS),
                    field(slot, HEADER_FORMAT) == 0 ? 4 : field(slot, HEADER_FORMAT) == 4 ? 1 : 2,
                    field(slot, HEADER_BASE), field(slot, HEADER_PITCH), field(slot, HEADER_HEIGHT));
  endtask

  task automatic load_memory(input int slot);
    if (field(slot, HEADER_MEMORY_WORDS) > 0) begin
      u_memory.load(case_path(slot_name[slot], "memory.hex"));
    end
    u_memory.load_errors(case_path(slot_name[slot], "errors.hex"), field(slot, HEADER_ERROR_BEATS));
  endtask

  // Register access
  task automatic program_registers(input int slot);
    for (int index = 0; index < field(slot, HEADER_CONFIG_WRITES); index++) begin
      logic [39:0] word;
      word = config_words[slot * SLOT_CONFIG + index];
      u_ring.write(word[39:32], word[31:0]);
    end
  endtask

  // Bits outside a register's fields read 0
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_TEX_PITCH: return 32'h0000_ffff;
      REG_TEX_SIZE: return 32'h0fff_0fff;
      REG_TEX_MODE: return 32'h0000_00f7;
      8'h08, 8'h09, 8'h0b, 8'h0c: return 32'h00ff_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic check_registers(input int slot);
    logic [31:0] value;
    u_ring.read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID register reads %h", value));
    end
    u_ring.write(REG_UNMAPPED, 32'h1234_5678);
    u_ring.read(REG_UNMAPPED, value);
    if (value !== 32'h0) begin
      fail($sformatf("unmapped register reads %h", value));
    end
    u_ring.write(REG_ID, 32'h0);
    u_ring.read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID register reads %h after a write", value));
    end
    for (int index = 0; index < field(slot, HEADER_CONFIG_WRITES); index++) begin
      logic [39:0] word;
      word = config_words[slot * SLOT_CONFIG + index];
      u_ring.read(word[39:32], value);
      if (value !== (word[31:0] & register_mask(word[39:32]))) begin
        fail($sformatf("register %h reads %h, written %h", word[39:32], value, word[31:0]));
      end
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // A status copy in the ring domain is at most 16 ring cycles old
  task automatic settle();
    wait_ns(18.0 * ring_period_ns);
  endtask

  task automatic wait_apply_done(output real done_ns);
    logic [31:0] value;
    real start_ns;
    start_ns = $realtime;
    value = 32'h1;
    while (value[0] === 1'b1 && $realtime - start_ns < 50000.0) begin
      u_ring.read(REG_CONTROL, value);
    end
    done_ns = $realtime;
    if (value[0] !== 1'b0) begin
      fail("apply did not complete within 50 us");
    end
  endtask

  // On an idle block CONTROL.APPLY clears within 2 ring and 5 clk cycles to take the request,
  // then 130 clk and 48 ring cycles; the bench's polling adds up to 8 ring cycles
  task automatic apply(input int slot);
    real done_ns;
    real limit_ns;
    int index;
    bit idle;
    bit lost;
    logic [31:0] unused;
    idle = u_spans.pending() == 0 && u_pixels.outstanding() == 0 && u_axi.outstanding_count == 0;
    u_axi.begin_apply(slot);
    u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_CONTROL, 32'h1), index);
    u_ring.wait_result(index, lost, unused);
    wait_apply_done(done_ns);
    u_axi.end_apply();
    paint_resets_at_apply = paint_resets;
    limit_ns = 58.0 * ring_period_ns + 135.0 * clk_period_ns;
    if (idle && u_ring.accepted.exists(index) && done_ns - u_ring.accept_time[index] > limit_ns) begin
      fail($sformatf("apply on an idle block took %0.1f ns, limit %0.1f ns", done_ns - u_ring.accept_time[index],
                     limit_ns));
    end
  endtask

  task automatic check_status(input int slot);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    settle();
    u_ring.read(REG_STATUS, value);
    mask = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_APPLY_PENDING) | (32'h1 << STATUS_CONFIG_ERROR)
         | (32'h1 << STATUS_READ_ERROR) | (32'h1 << STATUS_IDLE) | (id_error_expected ? 32'h0 : 32'h1 << STATUS_ID_ERROR);
    expected = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_IDLE) | (header[slot * HEADER_WORDS + HEADER_STATUS] & 32'h0c);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: STATUS reads %h, expected %h in bits %h", slot_name[slot], value, expected, mask));
    end
  endtask

  task automatic start_case(input int slot);
    load_memory(slot);
    program_registers(slot);
    apply(slot);
  endtask

  // Spans of a case, optionally with a second case's pixels as the alternative
  task automatic push_spans(input int slot, input int first, input int count, input int second_slot = -1,
                            input bit window = 1'b0, input int measure_index = -1);
    for (int index = first; index < first + count; index++) begin
      span_entry_t entry;
      entry.data = span_words[slot * SLOT_SPANS + index];
      entry.id = 16'((slot << 8) | index);
      entry.first_offset = 32'(span_offset[slot * SLOT_SPANS + index]);
      entry.second_offset = second_slot >= 0 ? 32'(span_offset[second_slot * SLOT_SPANS + index]) : 32'h0;
      entry.length = 16'(span_length[slot * SLOT_SPANS + index]);
      entry.measure = index == measure_index;
      entry.window = window;
      u_spans.push(entry);
    end
  endtask

  task automatic push_all(input int slot);
    push_spans(slot, 0, field(slot, HEADER_SPANS));
  endtask

  // All offered spans accepted and all their pixels checked
  task automatic wait_done(input string what, input int limit_cycles = 400000);
    int quiet;
    int waited;
    longint last_pixels;
    int still;
    quiet = 0;
    waited = 0;
    still = 0;
    last_pixels = u_pixels.pixels_total;
    while (quiet < 4 && waited < limit_cycles && still < 40000) begin
      @(posedge clk);
      waited++;
      if (u_spans.pending() == 0 && u_pixels.outstanding() == 0 && !accept_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (u_pixels.pixels_total != last_pixels) begin
        last_pixels = u_pixels.pixels_total;
        still = 0;
      end else begin
        still++;
      end
    end
    if (quiet < 4) begin
      fail($sformatf("%s: not done after %0d cycles (%0d spans waiting, %0d spans in flight, %0d cycles without a pixel)",
                     what, waited, u_spans.pending(), u_pixels.outstanding(), still));
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    settle();
    u_ring.read(REG_COUNT_SPANS, value);
    if (value !== 32'(u_spans.accepted_since_reset)) begin
      fail($sformatf("%s: COUNT_SPANS %0d, spans accepted %0d", what, value, u_spans.accepted_since_reset));
    end
    u_ring.read(REG_COUNT_PIXELS, value);
    if (value !== 32'(u_pixels.pixels_since_reset)) begin
      fail($sformatf("%s: COUNT_PIXELS %0d, pixels delivered %0d", what, value, u_pixels.pixels_since_reset));
    end
    if (fetch_count_exact) begin
      u_ring.read(REG_COUNT_FETCHES, value);
      if (value !== 32'(u_axi.requests_since_reset)) begin
        fail($sformatf("%s: COUNT_FETCHES %0d, row reads seen %0d", what, value, u_axi.requests_since_reset));
      end
    end
  endtask

  task automatic read_replays(output int value);
    logic [31:0] word;
    settle();
    u_ring.read(REG_COUNT_REPLAYS, word);
    value = int'(word);
  endtask

  // Each row read once when the case's tiles fit the cache and no paint reset came between
  task automatic check_reads(input int slot, input string name);
    u_axi.check_required(slot, name, field(slot, HEADER_TILES) <= 16 && paint_resets == paint_resets_at_apply);
  endtask

  // A case from start to end with every check
  task automatic run_case(input int slot, input string name, input bit check_folds = 1'b0);
    load_case(slot, name);
    start_case(slot);
    push_all(slot);
    wait_done(name);
    if (config_error(slot)) begin
      repeat (300) @(posedge clk);
    end
    check_reads(slot, name);
    check_status(slot);
    check_counters(name);
    if (check_folds) begin
      time_spans(slot, name);
    end
  endtask

  // Cycles from the first pixel to the last of the spans offered, each of them counted
  task automatic window_spans(input int slot, input int index, input int copies, input string what,
                              output int cycles);
    repeat (30) @(posedge clk);
    u_pixels.window_pixels = 0;
    u_pixels.window_first_cycle = -1;
    u_pixels.window_last_cycle = -1;
    u_pixels.measured_latency = -1;
    for (int copy = 0; copy < copies; copy++) begin
      push_spans(slot, index, 1, -1, 1'b1, copy == 0 ? index : -1);
    end
    wait_done(what, 4000);
    cycles = int'(u_pixels.window_last_cycle - u_pixels.window_first_cycle) + 1;
  endtask

  // Every span of a case again, on an idle pipeline with its texels resident and pix_ready high,
  // alone and then twice back to back. A group is sent to the lanes once for each fold phase of
  // its busiest lane and never replayed, and a span follows the one before it without an empty
  // cycle, so the second copy adds its groups and its extra fold phases to the cycles from the
  // first pixel to the last. The first group's phases come before the first pixel, which is why
  // the span alone can't show them. COUNT_REPLAYS stays where it was.
  task automatic time_spans(input int slot, input string name);
    int ready_percent;
    int gap_percent;
    int replays_before;
    int replays_after;
    int groups;
    int added;
    if (field(slot, HEADER_TILES) > 16) begin
      $display("bench: %s needs %0d tiles, more than the cache holds, so its spans are not timed", name,
               field(slot, HEADER_TILES));
      return;
    end
    ready_percent = u_pixels.ready_percent;
    gap_percent = u_spans.gap_percent;
    u_pixels.ready_percent = 100;
    u_spans.gap_percent = 0;
    read_replays(replays_before);
    groups = 0;
    added = 0;
    for (int index = 0; index < field(slot, HEADER_SPANS); index++) begin
      int length;
      int alone;
      int twice;
      int latency;
      logic [63:0] data;
      length = span_length[slot * SLOT_SPANS + index];
      data = span_words[slot * SLOT_SPANS + index];
      if (length > 0) begin
        window_spans(slot, index, 1, $sformatf("%s span %0d alone", name, index), alone);
        latency = u_pixels.measured_latency;
        if (latency < 1 || latency > HIT_LATENCY_LIMIT) begin
          fail($sformatf("%s span %0d (x %0d, y %0d): hit latency %0d cycles, limit %0d", name, index, data[11:0],
                         data[23:12], latency, HIT_LATENCY_LIMIT));
        end
        window_spans(slot, index, 2, $sformatf("%s span %0d twice", name, index), twice);
        groups += (length + LANES - 1) / LANES;
        added += twice - alone;
        $display("bench: %s span %0d (x %0d, y %0d, length %0d): first pixels after %0d cycles, pixels over %0d cycles alone and %0d twice",
                 name, index, data[11:0], data[23:12], length, latency, alone, twice);
      end
    end
    read_replays(replays_after);
    if (replays_after != replays_before) begin
      fail($sformatf("%s: COUNT_REPLAYS rose by %0d over spans on resident texels with pix_ready high", name,
                     replays_after - replays_before));
    end
    if (added != groups + field(slot, HEADER_FOLD_PHASES)) begin
      fail($sformatf("%s: second copies of the spans added %0d cycles, their %0d groups and %0d extra fold phases take %0d",
                     name, added, groups, field(slot, HEADER_FOLD_PHASES), groups + field(slot, HEADER_FOLD_PHASES)));
    end
    check_reads(slot, name);
    check_counters(name);
    u_pixels.ready_percent = ready_percent;
    u_spans.gap_percent = gap_percent;
  endtask

  // Resets never change on a rising clock edge, where the order of events is free
  real clk_rise = 0.0;
  real clk_rise_period = 0.0;
  real ring_rise = 0.0;
  real ring_rise_period = 0.0;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_rise_period = $realtime - ring_rise;
    ring_rise = $realtime;
  end

  function automatic bit near_edge(input real last, input real period);
    return $realtime - last < 0.02 || last + period - $realtime < 0.02;
  endfunction

  task automatic avoid_edges();
    if (near_edge(clk_rise, clk_rise_period) || near_edge(ring_rise, ring_rise_period)) begin
      wait_ns(0.05);
    end
  endtask

  task automatic paint_reset(input real length_ns);
    longint start_ps;
    avoid_edges();
    start_ps = now_ps();
    rst_n = 1'b0;
    paint_resets++;
    if (u_axi.trace) begin
      $display("trace t=%0t cycle %0d paint reset asserted", $realtime, cycle);
    end
    wait_ns(length_ns);
    avoid_edges();
    rst_n = 1'b1;
    if (u_axi.trace) begin
      $display("trace t=%0t cycle %0d paint reset released", $realtime, cycle);
    end
    if (now_ps() - start_ps < RESET_MINIMUM_PS) begin
      fail($sformatf("paint reset of %0d ps, shorter than its minimum", now_ps() - start_ps));
    end
  endtask

  task automatic ring_reset(input real length_ns);
    avoid_edges();
    ring_rst_n = 1'b0;
    if (u_ring.trace) begin
      $display("trace t=%0t ring reset asserted", $realtime);
    end
    wait_ns(length_ns);
    avoid_edges();
    ring_rst_n = 1'b1;
    if (u_ring.trace) begin
      $display("trace t=%0t ring reset released", $realtime);
    end
  endtask

  // Design outputs are read just after an edge, once every simulator has updated them
  task automatic after_edge();
    @(posedge clk);
    wait_ns(0.01);
  endtask

  task automatic mid_cycle();
    @(negedge clk);
    wait_ns(0.37);
  endtask

  // Pass-through messages on the ring
  task automatic check_pass_through();
    u_ring.pass_through(u_ring.message(RING_WRITE, OTHER_NODE, 8'h04, 32'hcafe_0001));
    u_ring.pass_through(u_ring.message(RING_READ, OTHER_NODE, 8'h02, 32'h0));
    u_ring.pass_through(u_ring.message(RING_WRITE_ACK, NODE_ID, 8'h04, 32'h0000_1234));
    u_ring.pass_through(u_ring.message(RING_READ_DATA, NODE_ID, 8'h02, 32'h0000_0021));
  endtask

  // Runs
  task automatic run_workload();
    real throughput;
    longint cycles;
    load_case(0, "workload");
    start_case(0);
    check_registers(0);
    check_pass_through();
    u_memory.ar_stall_percent = 0;

    // Warm-up span brings all 16 tiles in
    push_spans(0, 0, 1);
    wait_done("workload warm-up");
    repeat (40) @(posedge clk);

    // Back-to-back spans on resident texels
    push_spans(0, 1, field(0, HEADER_SPANS) - 1, -1, 1'b1, 1);
    wait_done("workload");
    cycles = u_pixels.window_last_cycle - u_pixels.window_first_cycle + 1;
    throughput = real'(u_pixels.window_pixels) / real'(cycles);
    $display("FIGURE hit_pixels_per_cycle %0.4f", throughput);
    $display("FIGURE hit_latency_cycles %0d", u_pixels.latency_max);
    if (u_pixels.window_pixels < LANES * cycles) begin
      fail($sformatf("%0d pixels in %0d cycles, fewer than %0d a cycle", u_pixels.window_pixels, cycles, LANES));
    end
    if (u_pixels.latency_count != 1 || u_pixels.latency_max > HIT_LATENCY_LIMIT || u_pixels.latency_max < 1) begin
      fail($sformatf("hit latency %0d cycles over %0d spans, limit %0d", u_pixels.latency_max, u_pixels.latency_count,
                     HIT_LATENCY_LIMIT));
    end
    check_reads(0, "workload");
    check_status(0);
    check_counters("workload");
  endtask

  task automatic run_misses();
    u_memory.latency_min = 2;
    u_memory.latency_max = 40;
    run_case(0, "misses_lanes");
    run_case(1, "misses_steep");

    // Rows answered in the first cycle after their address, while younger groups hit victims
    u_memory.latency_min = 0;
    u_memory.latency_max = 1;
    u_memory.ar_stall_percent = 0;
    run_case(2, "misses_steep");

    // Two tiles missed in one group, with each fabric latency in turn, so that a tile's last row
    // meets the other tile's allocation in some cycle
    load_case(3, "collide_two_tiles");
    load_memory(3);
    program_registers(3);
    for (int latency = 0; latency <= 12; latency++) begin
      u_memory.latency_min = latency;
      u_memory.latency_max = latency;
      u_memory.interleave = latency % 2 == 0;
      apply(3);
      push_all(3);
      wait_done($sformatf("collide_two_tiles at latency %0d", latency));
      check_reads(3, $sformatf("collide_two_tiles at latency %0d", latency));
    end
    check_status(3);
    check_counters("collide_two_tiles");

    // Sixteen tiles resident, then a group in which one lane alone hits tile (16, k) and the
    // others miss: the victims are never a tile that the oldest group hit. In round r the hit
    // tile is the (r+1)th tile fetched after a paint reset and r more tiles evict first, so that a
    // victim choice that rotates from slot 0 reaches the hit tile's slot in every round. With one
    // lane the group is one quad that holds the hit tile and a missing one.
    u_memory.latency_min = 0;
    u_memory.latency_max = 6;
    for (int lane = 0; lane < LANES; lane++) begin
      string name;
      name = $sformatf("lock_lane%0d", lane);
      load_case(4 + lane, name);
      load_memory(4 + lane);
      program_registers(4 + lane);
      apply(4 + lane);
      for (int round = 0; round < 16; round++) begin
        mid_cycle();
        paint_reset(reset_ns);
        u_axi.forget_reads(4 + lane);
        push_spans(4 + lane, 1, round);
        push_spans(4 + lane, 0, 1);
        push_spans(4 + lane, round + 1, 15 - round);
        push_spans(4 + lane, 16, round);
        push_spans(4 + lane, LANES > 1 ? 31 : 32, 1);
        wait_done($sformatf("%s round %0d", name, round));
        u_axi.check_tile_once(4 + lane, $sformatf("%s round %0d", name, round), 16, lane);

        // The other lane count's group, so that every row of the case is read
        push_spans(4 + lane, LANES > 1 ? 32 : 31, 1);
        wait_done($sformatf("%s round %0d, second group", name, round));
      end
      check_reads(4 + lane, name);
      check_status(4 + lane);
      check_counters(name);
    end
    run_replace_sweep();
  endtask

  // A VALID victim replaced while the oldest group and the two behind it look up the new tiles
  // and the evicted ones. Lane 0 asks for its second tile only once its first is VALID. Every
  // trial applies again, so that the sixteen resident tiles take the slots in order. The fabric
  // answers oldest first after 2 cycles, one A8 row every four cycles, and holds the last row of
  // lane 0's first tile back by 20 to 51 cycles, so that more and more of lane 1's rows pass it.
  // That moves the completion of lane 1's tile across the allocation of lane 0's second tile.
  task automatic run_replace_sweep();
    int trials;
    load_case(7, "replace_valid");
    load_memory(7);
    program_registers(7);
    u_memory.ar_stall_percent = 0;
    u_memory.oldest_first = 1'b1;
    u_memory.latency_min = 2;
    u_memory.latency_max = 2;
    u_memory.late_address = 32'(field(7, HEADER_BASE) + 7 * field(7, HEADER_PITCH) + 15 * 8);
    trials = 0;
    for (int late = 20; late < 52; late++) begin
      string what;
      what = $sformatf("replace_valid with a row %0d cycles late", late);
      u_memory.late_cycles = late;
      apply(7);
      push_spans(7, 0, 16);
      wait_done(what);
      push_spans(7, 16, field(7, HEADER_SPANS) - 16);
      wait_done(what);
      check_reads(7, what);
      trials++;
    end
    u_memory.late_cycles = 0;
    u_memory.oldest_first = 1'b0;
    check_status(7);
    check_counters("replace_valid");
    $display("bench: %0d trials of a VALID victim replaced", trials);
  endtask

  task automatic run_folds();
    string names[13] = '{"folds_13", "folds_13_seams", "folds_13_cold_corner", "folds_13_corner_after_miss",
                         "folds_13_diagonal", "folds_1x1", "folds_13x1", "folds_1x13", "folds_h5", "folds_mirror",
                         "folds_mirror_tall", "folds_clamp_tall", "folds_51x59"};

    // Each case starts on an empty cache. In the two corner cases the first phase of a corner
    // seam group misses, so the group must allocate from its first phase on. A design that
    // replays it for ever gives no pixel, and the wait for them fails after 40,000 cycles.
    foreach (names[index]) begin
      run_case(index % SLOTS, names[index], 1'b1);
    end

    // Every group folded while the compositor stalls
    u_pixels.ready_percent = 50;
    run_case(7, "folds_h5", 1'b1);
    u_pixels.ready_percent = 100;

    // Every timed span counts, the seams of folds_13_seams among them
    $display("FIGURE hit_latency_cycles %0d", u_pixels.latency_max);
    if (u_pixels.latency_count == 0) begin
      fail("no span was timed for its hit latency");
    end
  endtask

  task automatic run_reduction();
    string names[6] = '{"reduction_wrap", "reduction_steep", "reduction_mirror", "reduction_clamp",
                        "reduction_clamp_right", "reduction_clamp_far"};
    foreach (names[index]) begin
      run_case(index, names[index]);
      if (names[index] == "reduction_steep") begin
        check_registers(index);
      end
    end
  endtask

  task automatic run_formats();
    string names[7] = '{"format_argb8888", "format_rgb565", "format_bad_pitch", "format_argb1555",
                        "format_argb4444", "format_bad_base", "format_a8"};
    foreach (names[index]) begin
      run_case(index, names[index]);
    end
  endtask

  // Counters of the bench that a test waits for
  function automatic int progress(input int which);
    case (which)
      0: return u_axi.outstanding_count;
      1: return u_spans.accepted_count;
      default: return u_memory.strays_sent;
    endcase
  endfunction

  task automatic wait_for(input string what, input int limit_cycles, input int which, input int target);
    int waited;
    waited = 0;
    while (progress(which) < target && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (progress(which) < target) begin
      fail($sformatf("%s: reached %0d of %0d after %0d cycles", what, progress(which), target, waited));
    end
  endtask

  // After a paint reset a waiting span is taken within 6 cycles of the release
  task automatic expect_span_taken(input string what);
    int accepted;
    int waited;
    accepted = u_spans.accepted_count;
    waited = 0;
    while (u_spans.accepted_count == accepted && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    if (u_spans.accepted_count == accepted) begin
      fail($sformatf("%s: span offered at the release not taken within 7 cycles", what));
    end
  endtask

  task automatic run_resets_paint();
    logic [31:0] value;
    logic [31:0] base_written;
    load_case(0, "reset_traffic");
    start_case(0);
    base_written = config_words[0][31:0];

    // Eight reads outstanding and none answered; a span waits through the reset
    u_memory.r_block = 1'b1;
    push_all(0);
    wait_for("eight reads outstanding", 20000, 0, 8);
    repeat (5) @(posedge clk);
    mid_cycle();
    paint_reset(reset_ns);
    expect_span_taken("reset with eight reads outstanding");
    repeat (30) @(posedge clk);
    u_memory.oldest_first = 1'b1;
    u_memory.r_block = 1'b0;
    wait_done("after a paint reset with eight reads outstanding");
    u_memory.oldest_first = 1'b0;
    check_reads(0, "reset_traffic");
    check_status(0);
    check_counters("after a paint reset");
    u_ring.read(REG_TEX_BASE, value);
    if (value !== base_written) begin
      fail($sformatf("TEX_BASE reads %h after a paint reset, written %h", value, base_written));
    end

    // Seven reads outstanding and the eighth held by ARREADY low; the apply empties the cache
    apply(0);
    u_memory.r_block = 1'b1;
    u_memory.ar_limit = 7;
    push_spans(0, 0, 2);
    wait_for("seven reads outstanding", 20000, 0, 7);
    begin
      int held;
      int waited;
      held = 0;
      waited = 0;
      while (held < 8 && waited < 20000) begin
        after_edge();
        waited++;
        held = axi_arvalid === 1'b1 && !axi_arready ? held + 1 : 0;
      end
      if (held < 8) begin
        fail("no read request held by ARREADY low");
      end
    end
    wait_done_spans("spans taken before the reset");
    mid_cycle();
    paint_reset(reset_ns);

    // A span offered in the first cycle after the release
    push_spans(0, 2, 4);
    expect_span_taken("span offered in the first cycle after a paint reset");
    repeat (10) @(posedge clk);
    u_memory.ar_limit = 64;
    repeat (20) @(posedge clk);
    u_memory.oldest_first = 1'b1;
    u_memory.r_block = 1'b0;
    wait_done("after a paint reset with a request held");
    u_memory.oldest_first = 1'b0;
    check_status(0);
    check_counters("after a paint reset with a request held");

    // Reset next to an edge while a beat waits with RREADY low, and a stray beat inside the reset
    load_case(1, "format_a8");
    start_case(1);
    for (int trial = 0; trial < 4; trial++) begin
      real offset_ns;
      int waited;
      offset_ns = trial == 0 ? -0.05 : trial == 1 ? -0.5 : trial == 2 ? 0.05 : -2.0;
      push_all(1);
      waited = 0;
      do begin
        after_edge();
        waited++;
      end while (!(axi_rvalid && axi_rready === 1'b0) && waited < 20000);
      if (waited >= 20000) begin
        fail("no beat waited with RREADY low");
      end
      wait_ns(clk_period_ns - 0.01 + offset_ns);
      fork
        paint_reset(reset_ns);
        begin
          wait_ns(60.0);
          u_memory.stray_request = 1'b1;
        end
      join
      wait_done($sformatf("after a paint reset %0.2f ns from an edge", offset_ns));
    end
    settle();
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_ID_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS %h: a stray beat during a paint reset set ID_ERROR", value));
    end
    apply(1);
    push_all(1);
    wait_done("format_a8 after the resets");
    check_reads(1, "format_a8");
    check_status(1);
    check_counters("format_a8 after resets");
  endtask

  // Spans already offered are taken, without waiting for their pixels
  task automatic wait_done_spans(input string what);
    int waited;
    waited = 0;
    while (u_spans.pending() > 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (u_spans.pending() > 0) begin
      fail($sformatf("%s: spans not taken", what));
    end
  endtask

  // ring_in_ready rises within 5 ring cycles of the release, and a waiting message is taken at once
  task automatic ring_write_at_release(input logic [31:0] base, input bit through_reset);
    int index;
    real release_ns;
    real ready_ns;
    logic [31:0] value;
    @(posedge ring_clk);
    wait_ns(3.0);
    ready_ns = -1.0;
    release_ns = -1.0;
    fork
      begin
        ring_reset(reset_ns);
        release_ns = $realtime;
        for (int edge_count = 0; edge_count < 8 && ready_ns < 0.0; edge_count++) begin
          @(posedge ring_clk);
          wait_ns(0.01);
          if (ring_in_ready === 1'b1) begin
            ready_ns = $realtime - 0.01;
          end
        end
      end
      begin
        if (through_reset) begin
          wait_ns(reset_ns - 25.0);
        end else begin
          // A process waiting on an edge of ring_rst_n made Verilator miss the design's
          // asynchronous clear of ring_in_ready at the next reset, so we wait on the release time.
          wait (release_ns >= 0.0);
        end
        u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_TEX_BASE, base), index);
      end
    join
    if (ready_ns < 0.0 || ready_ns > release_ns + 5.0 * ring_period_ns) begin
      fail($sformatf("ring_in_ready not high within 5 ring cycles of the release at %0.2f ns", release_ns));
    end
    if (!u_ring.accepted.exists(index) || u_ring.accept_time[index] > ready_ns + ring_period_ns + 0.5) begin
      fail($sformatf("message offered %s a ring reset not taken at the first edge with ring_in_ready high",
                     through_reset ? "through" : "in the first cycle after"));
    end
    u_ring.read(REG_TEX_BASE, value);
    if (value !== base) begin
      fail($sformatf("write %s a ring reset lost: TEX_BASE reads %h", through_reset ? "through" : "after", value));
    end
  endtask

  task automatic run_resets_ring();
    logic [31:0] value;
    bit lost;
    bit stop;
    load_case(0, "reset_traffic");
    start_case(0);
    u_ring.out_stall_percent = 30;
    u_spans.gap_percent = 20;
    push_all(0);
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          u_ring.read_lossy(REG_COUNT_PIXELS, value, lost);
          u_ring.read_lossy(REG_STATUS, value, lost);
        end
      end
      begin
        repeat (600) @(posedge clk);

        // A response held in the ring's output when the reset comes
        u_ring.out_stall_percent = 100;
        repeat (20) @(posedge ring_clk);
        wait_ns(7.0);
        ring_reset(reset_ns);
        u_ring.out_stall_percent = 30;
        u_ring.read(REG_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID reads %h after a ring reset", value));
        end
        stop = 1'b1;
      end
    join
    wait_done("painting through a ring reset");
    u_ring.out_stall_percent = 0;
    u_spans.gap_percent = 0;
    u_ring.read(REG_TEX_BASE, value);
    if (value !== 32'h0) begin
      fail($sformatf("TEX_BASE reads %h after a ring reset", value));
    end
    u_ring.read(REG_CONTROL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CONTROL reads %h after a ring reset", value));
    end
    check_reads(0, "reset_traffic");
    check_status(0);
    check_counters("after a ring reset");
    check_pass_through();

    // Writes offered through a ring reset and in the first cycle after one
    ring_write_at_release(32'h0004_2000, 1'b1);
    ring_write_at_release(32'h0004_3000, 1'b0);

    // New configuration after the reset
    run_case(1, "cdc_new");
  endtask

  task automatic both_reset(input real paint_start_ns, input real ring_start_ns);
    real first;
    first = paint_start_ns < ring_start_ns ? paint_start_ns : ring_start_ns;
    fabric_reset = 1'b1;
    fork
      begin
        wait_ns(paint_start_ns);
        paint_reset(reset_ns);
      end
      begin
        wait_ns(ring_start_ns);
        ring_reset(reset_ns);
      end
    join
    repeat (10) @(posedge clk);
    fabric_reset = 1'b0;
  endtask

  task automatic check_cleared(input string what);
    logic [31:0] value;
    int accepted;
    accepted = u_spans.accepted_count;
    push_spans(0, 0, 1);
    settle();
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_APPLIED] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h shows a configuration applied", what, value));
    end
    u_ring.read(REG_TEX_BASE, value);
    if (value !== 32'h0) begin
      fail($sformatf("%s: TEX_BASE reads %h", what, value));
    end
    repeat (200) @(posedge clk);
    if (u_spans.accepted_count != accepted) begin
      fail($sformatf("%s: span accepted before any configuration was applied", what));
    end
    program_registers(0);
    apply(0);
    wait_done(what);
    check_status(0);
    check_counters(what);
  endtask

  task automatic run_resets_both();
    load_case(0, "reset_traffic");
    start_case(0);

    // Together, with reads outstanding; the fabric port is reset with them
    push_all(0);
    wait_for("reads outstanding", 20000, 0, 4);
    mid_cycle();
    both_reset(0.0, 0.0);
    check_cleared("after both resets together");

    // Overlapping, paint first and then ring first
    push_spans(0, 1, 3);
    wait_done("before overlapping resets");
    mid_cycle();
    both_reset(0.0, 100.0);
    check_cleared("after overlapping resets, paint first");
    mid_cycle();
    both_reset(100.0, 0.0);
    check_cleared("after overlapping resets, ring first");

    // One reset 1 ns after the other ends: never both low, so each acts alone and the
    // applied configuration, APPLIED and the ring's status copy stay
    for (int order = 0; order < 2; order++) begin
      logic [31:0] value;
      string what;
      what = order == 0 ? "a ring reset 1 ns after a paint reset" : "a paint reset 1 ns after a ring reset";
      mid_cycle();
      if (order == 0) begin
        paint_reset(reset_ns);
        wait_ns(1.0);
        ring_reset(reset_ns);
      end else begin
        ring_reset(reset_ns);
        wait_ns(1.0);
        fork
          paint_reset(reset_ns);
          begin
            wait_ns(100.0);
            u_ring.read(REG_STATUS, value);
            if (value[STATUS_APPLIED] !== 1'b1) begin
              fail($sformatf("%s: STATUS %h during the paint reset, the ring's copy was cleared", what, value));
            end
          end
        join
      end
      settle();
      u_ring.read(REG_STATUS, value);
      if (value[STATUS_APPLIED] !== 1'b1) begin
        fail($sformatf("%s: STATUS %h, the applied configuration was cleared", what, value));
        program_registers(0);
        apply(0);
      end
      push_spans(0, 0, 2);
      wait_done(what, 20000);
      check_status(0);
      check_counters(what);
    end
  endtask

  // One apply of the new configuration with a reset at offset_ns after the edge that takes the request.
  // With paint_gap_ns set, a paint reset follows the ring reset after that gap.
  task automatic sweep_trial(input bit ring_side, input real offset_ns, input real paint_gap_ns = -1.0);
    logic [31:0] value;
    bit lost;
    int index;
    int count_at_start;
    real done_ns;
    program_registers(0);
    apply(0);
    program_registers(1);
    u_axi.begin_apply(1);
    settle();
    u_ring.read(REG_COUNT_SPANS, value);
    count_at_start = int'(value);
    index = u_ring.sent_count;
    fork
      begin
        int unused_index;
        u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_CONTROL, 32'h1), unused_index);
      end
      begin
        while (!u_ring.accepted.exists(index)) begin
          wait_ns(0.1);
        end
        if (u_ring.accept_time[index] + offset_ns > $realtime) begin
          wait_ns(u_ring.accept_time[index] + offset_ns - $realtime);
        end
        if (ring_side) begin
          ring_reset(reset_ns);
        end else begin
          paint_reset(reset_ns);
        end
        if (paint_gap_ns >= 0.0) begin
          wait_ns(paint_gap_ns);
          paint_reset(reset_ns);
        end
      end
    join
    begin
      logic [31:0] unused;
      u_ring.wait_result(index, lost, unused);
    end

    // Status stays consistent while the reset settles
    if (!ring_side) begin
      repeat (6) begin
        u_ring.read(REG_COUNT_SPANS, value);
        if (int'(value) != count_at_start && int'(value) > u_spans.accepted_since_reset) begin
          fail($sformatf("paint reset at %0.1f ns: COUNT_SPANS reads %0d, neither %0d nor at most %0d", offset_ns,
                         value, count_at_start, u_spans.accepted_since_reset));
        end
      end
    end
    wait_apply_done(done_ns);
    apply_phase = ring_side ? (USE_FIRST | USE_SECOND) : USE_SECOND;
    u_pixels.new_epoch();
    push_spans(0, 0, 2, 1);
    wait_done($sformatf("%s reset at %0.1f ns into an apply", ring_side ? "ring" : "paint", offset_ns), 20000);
    apply_phase = USE_FIRST;
    u_axi.end_apply();
    settle();
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_APPLIED] !== 1'b1 || value[STATUS_APPLY_PENDING] !== 1'b0 || value[STATUS_CONFIG_ERROR] !== 1'b0) begin
      fail($sformatf("%s reset at %0.1f ns: STATUS %h", ring_side ? "ring" : "paint", offset_ns, value));
    end
    u_ring.read(REG_COUNT_SPANS, value);
    if (value !== 32'(u_spans.accepted_since_reset)) begin
      fail($sformatf("%s reset at %0.1f ns: COUNT_SPANS %0d, spans accepted %0d", ring_side ? "ring" : "paint",
                     offset_ns, value, u_spans.accepted_since_reset));
    end
  endtask

  task automatic run_cdc_sweep();
    real request_ns;
    real done_ns;
    real offset;
    int index;
    int trials;
    real fine;
    real coarse;
    load_case(0, "cdc_old");
    load_case(1, "cdc_new");
    load_memory(0);
    load_memory(1);
    fetch_count_exact = 1'b0;

    // Length of one transfer, from the request to CONTROL reading 0
    program_registers(0);
    apply(0);
    program_registers(1);
    u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_CONTROL, 32'h1), index);
    request_ns = u_ring.accept_time[index];
    wait_apply_done(done_ns);
    $display("bench: one configuration transfer takes %0.1f ns", done_ns - request_ns);

    // Fine steps over the handshake edges, coarse over the divider's wait
    fine = clk_period_ns * 0.93;
    coarse = ring_period_ns * 1.13;
    trials = 0;
    for (int side = 0; side < 2; side++) begin
      offset = 0.3;
      while (offset < done_ns - request_ns + 120.0) begin
        boundary_reset(1);
        sweep_trial(side == 1, offset);
        trials++;
        offset += (offset < 250.0 || offset > done_ns - request_ns - 250.0) ? fine : coarse;
      end
    end

    // A ring reset once the paint side may have loaded the request, then a paint reset while the
    // divider may still run
    for (int start = 0; start < 3; start++) begin
      offset = 3.0;
      while (offset < 70.0) begin
        boundary_reset(1);
        sweep_trial(1'b1, 25.0 + 10.0 * start, offset);
        trials++;
        offset += fine;
      end
    end
    $display("bench: %0d reset trials across the configuration transfer", trials);
  endtask

  // A paint reset of exactly the minimum length across 2^20 ns (1,048,576 ns), where real times
  // in nanoseconds pass to a coarser spacing. It starts 179.999 ns before, where the two real
  // times differ by 199.99999999988 ns. The first trial that ends within 20 us of that time
  // places it, and the new configuration then paints its spans.
  localparam longint BOUNDARY_PS = 64'd1048576 * 64'd1000;
  bit boundary_reset_done = 1'b0;

  task automatic boundary_reset(input int slot);
    longint start_ps;
    if (boundary_reset_done || now_ps() < BOUNDARY_PS - 20_000_000) begin
      return;
    end
    boundary_reset_done = 1'b1;
    program_registers(slot);
    apply(slot);
    start_ps = BOUNDARY_PS - 179_999;
    if (now_ps() >= start_ps) begin
      fail("no time left for the paint reset across 2^20 ns");
      return;
    end
    wait_ns(real'(start_ps - now_ps()) / 1000.0);
    paint_reset(real'(RESET_MINIMUM_PS) / 1000.0);
    push_spans(slot, 0, field(slot, HEADER_SPANS));
    wait_done("spans after the paint reset across 2^20 ns", 20000);
    check_status(slot);
    check_counters("after the paint reset across 2^20 ns");
    $display("bench: paint reset of %0d ps from %0d ps", RESET_MINIMUM_PS, start_ps);
  endtask

  task automatic run_apply();
    real done_ns;
    real deadline_ns;
    int index;
    bit lost;
    logic [31:0] unused;
    load_case(0, "apply_first");
    load_case(1, "apply_second");
    load_memory(1);
    start_case(0);

    // New texture and transform under a steady stream; the ring's registers change ahead of the apply
    u_pixels.new_epoch();
    program_registers(1);
    push_spans(0, 0, field(0, HEADER_SPANS), 1);
    wait_for("spans before the apply", 40000, 1, u_spans.accepted_count + 3);
    u_axi.begin_apply(1);
    u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_CONTROL, 32'h1), index);

    // Spans taken before span_ready must fall keep the old settings, later ones get the new
    deadline_ns = u_ring.accept_time[index] + 2.0 * ring_period_ns + 5.0 * clk_period_ns;
    if (deadline_ns - 0.5 > $realtime) begin
      wait_ns(deadline_ns - 0.5 - $realtime);
    end
    apply_phase = USE_FIRST | USE_SECOND;
    wait_ns(clk_period_ns + 1.0);
    apply_phase = USE_SECOND;
    if (u_spans.pending() == 0) begin
      fail("the span stream ran dry before the apply request reached the paint side");
    end
    u_ring.wait_result(index, lost, unused);

    // A register write and a second request while the apply is pending change nothing now
    u_ring.write(REG_XFORM_A, 32'h0003_0000);
    u_ring.write(REG_CONTROL, 32'h1);
    wait_apply_done(done_ns);
    u_axi.end_apply();
    wait_done("apply under a stream");
    apply_phase = USE_FIRST;
    if (u_pixels.spans_first < 3 || u_pixels.spans_second < 1) begin
      fail($sformatf("%0d spans with the old settings and %0d with the new", u_pixels.spans_first,
                     u_pixels.spans_second));
    end
    $display("bench: %0d spans painted with the old settings, %0d with the new", u_pixels.spans_first,
             u_pixels.spans_second);
    check_reads(1, "apply_second");
    check_status(1);
    check_counters("apply under a stream");

    // The image rewritten at the same base, then applied again
    run_case(2, "apply_rewrite");

    // Memory rewritten once more and applied with no register changed
    load_case(3, "apply_same");
    load_memory(3);
    apply(3);
    push_all(3);
    wait_done("apply_same");
    check_reads(3, "apply_same");
    check_status(3);
  endtask

  // Status order trials
  localparam int STATUS_ORDER_TRIALS = 12;
  localparam int STATUS_ORDER_GAP = 8;
  int status_order_reads = 0;

  task automatic run_axi_errors();
    logic [31:0] value;
    int strays;
    run_case(0, "errors_rows");

    // A stray beat while nothing is outstanding
    strays = u_memory.strays_sent;
    u_memory.stray_request = 1'b1;
    wait_for("stray beat", 2000, 2, strays + 1);
    settle();
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_ID_ERROR] !== 1'b1 || value[STATUS_READ_ERROR] !== 1'b1) begin
      fail($sformatf("STATUS %h after error responses and a stray beat", value));
    end

    // Sticky bits clear at the next apply
    apply(0);
    settle();
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_ID_ERROR] !== 1'b0 || value[STATUS_READ_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS %h after an apply", value));
    end

    // Stray beats among real ones
    id_error_expected = 1'b1;
    load_case(1, "errors_a8");
    start_case(1);
    u_memory.stray_percent = 4;
    push_all(1);
    wait_done("errors_a8 with stray beats");
    u_memory.stray_percent = 0;
    check_reads(1, "errors_a8");
    check_status(1);
    u_ring.read(REG_STATUS, value);
    if (u_memory.strays_sent > strays + 1 && value[STATUS_ID_ERROR] !== 1'b1) begin
      fail($sformatf("STATUS %h after %0d stray beats", value, u_memory.strays_sent - strays - 1));
    end
    $display("bench: %0d stray beats, %0d error beats", u_memory.strays_sent, u_memory.error_beats_sent);

    // One STATUS read shows the paint side at one moment. A stray beat that arrives well before
    // an error beat sets ID_ERROR first, so no read may show READ_ERROR without ID_ERROR. The
    // trials move the two beats across the phases of the status copy.
    for (int trial = 0; trial < STATUS_ORDER_TRIALS; trial++) begin
      status_order_trial(trial);
    end
    $display("bench: %0d status reads while a stray beat and an error beat arrived", status_order_reads);
  endtask

  task automatic status_order_trial(input int shift);
    int strays;
    int waited;
    int indices[$];
    bit releasing;
    start_case(0);
    u_memory.r_block = 1'b1;
    u_memory.ar_limit = 6;
    push_spans(0, 0, 1);

    // Beats held until a row with an error waits, with two IDs left free for the stray beat
    waited = 0;
    while (!u_memory.error_waiting() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_memory.error_waiting()) begin
      fail("status order: no read of an error row");
    end
    repeat (shift) @(posedge clk);

    releasing = 1'b1;
    fork
      begin
        strays = u_memory.strays_sent;
        u_memory.stray_request = 1'b1;
        wait_for("status order stray beat", 200, 2, strays + 1);
        repeat (STATUS_ORDER_GAP) @(posedge clk);
        u_memory.errors_first = 1'b1;
        u_memory.r_block = 1'b0;
        repeat (40) @(posedge clk);
        releasing = 1'b0;
      end
      begin
        while (releasing) begin
          int index;
          u_ring.send(u_ring.message(RING_READ, NODE_ID, REG_STATUS, 32'h0), index);
          indices.push_back(index);
        end
      end
    join

    foreach (indices[position]) begin
      bit lost;
      logic [31:0] value;
      u_ring.wait_result(indices[position], lost, value);
      status_order_reads++;
      if (!lost && value[STATUS_READ_ERROR] === 1'b1 && value[STATUS_ID_ERROR] !== 1'b1) begin
        fail($sformatf("status order trial %0d: STATUS %h shows READ_ERROR without the earlier ID_ERROR",
                       shift, value));
      end
    end
    u_memory.errors_first = 1'b0;
    u_memory.ar_limit = 64;
    wait_done("status order");
  endtask

  task automatic run_random_start();
    string names[5] = '{"folds_13", "format_argb4444", "misses_lanes", "reduction_clamp", "errors_a8"};
    int order[5];
    for (int index = 0; index < 5; index++) begin
      order[index] = index;
    end
    for (int index = 4; index > 0; index--) begin
      int other;
      int swap;
      other = pick(random_state, 0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 5; index++) begin
      u_pixels.ready_percent = pick(random_state, 30, 100);
      u_spans.gap_percent = pick(random_state, 0, 60);
      u_memory.ar_stall_percent = pick(random_state, 0, 70);
      u_memory.latency_min = pick(random_state, 1, 10);
      u_memory.latency_max = u_memory.latency_min + pick(random_state, 0, 80);
      u_memory.interleave = pick(random_state, 0, 1) == 1;
      u_ring.out_stall_percent = pick(random_state, 0, 50);
      $display("bench: case %s, pixel ready %0d%%, span gaps %0d%%, ARREADY stalls %0d%%, latency %0d to %0d",
               names[order[index]], u_pixels.ready_percent, u_spans.gap_percent, u_memory.ar_stall_percent,
               u_memory.latency_min, u_memory.latency_max);
      run_case(index, names[order[index]]);
    end
  endtask

  // Power-on and the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h7f4a_7c15;
    u_memory.random_state = next_random(random_state);
    u_pixels.random_state = next_random(random_state);
    u_spans.random_state = next_random(random_state);
    u_ring.random_state = next_random(random_state);
    if ($test$plusargs("trace")) begin
      u_ring.trace = 1'b1;
      u_axi.trace = 1'b1;
      u_spans.trace = 1'b1;
    end
    if (test_name == "cdc_sweep") begin
      watchdog_ns = 6.0e6;
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fabric_reset = 1'b1;
    wait_ns(200.0);
    checks_on = 1'b1;
    wait_ns(100.0);
    mid_cycle();
    rst_n = 1'b1;
    wait_ns(7.3);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    fabric_reset = 1'b0;
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "misses": run_misses();
      "folds": run_folds();
      "reduction": run_reduction();
      "formats": run_formats();
      "resets_paint": run_resets_paint();
      "resets_ring": run_resets_ring();
      "resets_both": run_resets_both();
      "cdc_sweep": run_cdc_sweep();
      "apply": run_apply();
      "axi_errors": run_axi_errors();
      "random_start": run_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
