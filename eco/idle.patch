diff --git a/design.json b/design.json
index bfbccad..ef1f100 100644
--- a/design.json
+++ b/design.json
@@ -74,8 +74,7 @@
     "plusargs": [
       "+test=workload",
       "+test=misses",
-      "+test=folds",
-      "+test=reduction",
+      "+test=folds,reduction",
       "+test=formats",
       "+test=resets_paint",
       "+test=resets_ring",
@@ -83,7 +82,8 @@
       "+test=cdc_sweep",
       "+test=apply",
       "+test=axi_errors",
-      "+test=random_start +seed=7"
+      "+test=random_start +seed=7",
+      "+test=idle"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index 71ed816..b86ad33 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -37,6 +37,7 @@ module config_sync
 
   // Apply, paint side
   input  logic          pipe_idle,
+  input  logic          output_idle,
   input  logic          walker_idle,
   input  logic          fill_idle,
   output logic          apply_busy,
@@ -106,9 +107,11 @@ module config_sync
   logic [3:0] settle_count;
   logic settled;
   logic pipe_idle_q;
+  logic output_idle_q;
   logic walker_idle_q;
   logic fill_idle_q;
   logic all_idle;
+  logic block_idle;
   logic enter_check;
   logic load_config;
   logic check_config;
@@ -316,10 +319,12 @@ module config_sync
   always_ff @(posedge clk) begin
     if (!rst_paint_sync_n) begin
       pipe_idle_q <= 1'b0;
+      output_idle_q <= 1'b0;
       walker_idle_q <= 1'b0;
       fill_idle_q <= 1'b0;
     end else begin
       pipe_idle_q <= pipe_idle;
+      output_idle_q <= output_idle;
       walker_idle_q <= walker_idle;
       fill_idle_q <= fill_idle;
     end
@@ -327,6 +332,10 @@ module config_sync
 
   assign all_idle = pipe_idle_q & walker_idle_q & fill_idle_q;
 
+  // STATUS.IDLE also waits for the output FIFO and for the apply itself. The apply's own
+  // wait leaves the output FIFO out, so that an apply can finish while pix_ready is held low.
+  assign block_idle = all_idle & output_idle_q & !apply_busy;
+
   // Apply, paint side
   // The settle wait covers the spans already on their way while span_ready falls.
   assign settled = (settle_count == 4'(SETTLE_CYCLES - 1));
@@ -509,7 +518,7 @@ module config_sync
       snapshot_config_error <= cfg.error;
       snapshot_read_error <= live_read_error;
       snapshot_id_error <= live_id_error;
-      snapshot_idle <= all_idle;
+      snapshot_idle <= block_idle;
       snapshot_spans <= live_spans;
       snapshot_pixels <= live_pixels;
       snapshot_fetches <= live_fetches;
diff --git a/rtl/group_control.sv b/rtl/group_control.sv
index 24ffbcc..584fa28 100644
--- a/rtl/group_control.sv
+++ b/rtl/group_control.sv
@@ -29,7 +29,8 @@ module group_control #(
   output logic [1:0]         oldest_seq,
   output logic               oldest_valid,
   output logic               replay_pulse,
-  output logic               pipe_idle
+  output logic               pipe_idle,
+  output logic               output_idle
 );
 
   localparam int CREDIT_BITS = $clog2(CREDITS + 1);
@@ -110,4 +111,16 @@ module group_control #(
     end
   end
 
+  // Output FIFO empty
+  // Every credit is back only after the last group has left the output register of every
+  // lane. The flag reads the credit count a cycle late to stay off the decision path, which
+  // is safe because pipe_idle is already low in the cycle after a confirm.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_idle <= 1'b1;
+    end else begin
+      output_idle <= (credits == CREDIT_BITS'(CREDITS));
+    end
+  end
+
 endmodule
diff --git a/rtl/shingle_pg.sv b/rtl/shingle_pg.sv
index 2cec975..16a8cea 100644
--- a/rtl/shingle_pg.sv
+++ b/rtl/shingle_pg.sv
@@ -123,6 +123,7 @@ module shingle_pg #(
   logic oldest_valid;
   logic replay_pulse;
   logic pipe_idle;
+  logic output_idle;
   logic [LANES-1:0] lane_look_valid;
   logic [LANES-1:0][1:0] lane_seq;
   logic [LANES-1:0] lane_last;
@@ -257,6 +258,7 @@ module shingle_pg #(
     .status_fetches(status_fetches),
     .status_replays(status_replays),
     .pipe_idle(pipe_idle),
+    .output_idle(output_idle),
     .walker_idle(walker_idle),
     .fill_idle(fill_idle),
     .apply_busy(apply_busy),
@@ -366,7 +368,8 @@ module shingle_pg #(
     .oldest_seq(oldest_seq),
     .oldest_valid(oldest_valid),
     .replay_pulse(replay_pulse),
-    .pipe_idle(pipe_idle)
+    .pipe_idle(pipe_idle),
+    .output_idle(output_idle)
   );
 
   // Miss queue and AXI read address
diff --git a/tb/bench.mk b/tb/bench.mk
index d6dbb65..1349171 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,8 +5,8 @@ BENCH_TOP := shingle_pg_tb
 BENCH_PERIOD_NS ?= 6.313
 BENCH_SEED ?= 7
 BENCH_THREADS ?= 4
-BENCH_RUNS ?= workload misses folds reduction formats resets_paint resets_ring resets_both cdc_sweep apply \
-  axi_errors random_start
+BENCH_RUNS ?= workload misses folds,reduction formats resets_paint resets_ring resets_both cdc_sweep apply \
+  axi_errors random_start idle
 
 BENCH_RTL ?= rtl/shingle_pg_pkg.sv $(filter-out rtl/shingle_pg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
 BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
diff --git a/tb/shingle_pg_tb.sv b/tb/shingle_pg_tb.sv
index c168909..f38eb71 100644
--- a/tb/shingle_pg_tb.sv
+++ b/tb/shingle_pg_tb.sv
@@ -18,6 +18,7 @@ module shingle_pg_tb;
   logic [1:0] apply_phase = USE_FIRST;
 
   string test_name = "";
+  string test_list[$];
   int seed = 1;
   logic [31:0] random_state = 32'h1;
   int errors = 0;
@@ -1476,6 +1477,172 @@ module shingle_pg_tb;
     end
   endtask
 
+  // STATUS.IDLE with pixels held in the output FIFO and during applies (finding D-4)
+
+  // The first span of a case cut to a given length paints that span's first pixels
+  task automatic push_short_span(input int slot, input int length);
+    span_entry_t entry;
+    entry.data = span_words[slot * SLOT_SPANS];
+    entry.data[35:24] = 12'(length);
+    entry.id = 16'(slot << 8);
+    entry.first_offset = 32'(span_offset[slot * SLOT_SPANS]);
+    entry.second_offset = 32'h0;
+    entry.length = 16'(length);
+    entry.measure = 1'b0;
+    entry.window = 1'b0;
+    u_spans.push(entry);
+  endtask
+
+  task automatic read_status(output logic [31:0] value, output real sent_ns);
+    sent_ns = $realtime;
+    u_ring.read(REG_STATUS, value);
+  endtask
+
+  // Polls STATUS from a CONTROL write until APPLY_PENDING clears, within the idle-block limit
+  task automatic apply_polling_status(input int slot, input string what, output int pending_reads,
+                                      output int busy_reads);
+    int index;
+    bit lost;
+    logic [31:0] unused;
+    logic [31:0] value;
+    real limit_ns;
+    pending_reads = 0;
+    busy_reads = 0;
+    u_axi.begin_apply(slot);
+    u_ring.send(u_ring.message(RING_WRITE, NODE_ID, REG_CONTROL, 32'h1), index);
+    if (!u_ring.accepted.exists(index)) begin
+      u_axi.end_apply();
+      return;
+    end
+    value = 32'h1 << STATUS_APPLY_PENDING;
+    while (value[STATUS_APPLY_PENDING] === 1'b1 && $realtime - u_ring.accept_time[index] < 50000.0) begin
+      u_ring.read(REG_STATUS, value);
+      if (value[STATUS_APPLY_PENDING] === 1'b1) begin
+        pending_reads++;
+        busy_reads += int'(value[STATUS_IDLE] === 1'b0);
+      end
+    end
+    u_ring.wait_result(index, lost, unused);
+    u_axi.end_apply();
+    paint_resets_at_apply = paint_resets;
+    limit_ns = 58.0 * ring_period_ns + 135.0 * clk_period_ns;
+    if (value[STATUS_APPLY_PENDING] !== 1'b0) begin
+      fail($sformatf("%s: APPLY_PENDING still set 50 us after the request", what));
+    end else if ($realtime - u_ring.accept_time[index] > limit_ns) begin
+      fail($sformatf("%s: apply took %0.1f ns, limit %0.1f ns", what, $realtime - u_ring.accept_time[index],
+                     limit_ns));
+    end
+    if (pending_reads == 0) begin
+      fail($sformatf("%s: no STATUS read saw APPLY_PENDING set", what));
+    end
+  endtask
+
+  task automatic run_idle();
+    logic [31:0] value;
+    real sent_ns;
+    real waiting_ns;
+    longint pixels_before;
+    int accepted;
+    int waiting_reads;
+    int pending_reads;
+    int busy_reads;
+    load_case(0, "format_argb8888");
+    start_case(0);
+
+    // Six pixels on resident texels: the first pass fetches them
+    push_short_span(0, 6);
+    wait_done("idle warm-up");
+    settle();
+    u_ring.read(REG_STATUS, value);
+    if (value[STATUS_IDLE] !== 1'b1 || value[STATUS_APPLY_PENDING] !== 1'b0) begin
+      fail($sformatf("STATUS %h on an empty block, expected IDLE set and no apply pending", value));
+    end
+
+    // Both groups held in the output FIFO by pix_ready low. The hit latency is 16 cycles and
+    // two groups take two of the 7 credits, so 40 cycles leave them waiting with room to spare.
+    u_pixels.ready_percent = 0;
+    repeat (2) @(posedge clk);
+    pixels_before = u_pixels.pixels_total;
+    accepted = u_spans.accepted_count;
+    push_short_span(0, 6);
+    wait_for("6-pixel span with pix_ready low", 1000, 1, accepted + 1);
+    repeat (40) @(posedge clk);
+    after_edge();
+    if (pix_valid !== 1'b1 || pix_ready !== 1'b0) begin
+      fail($sformatf("pix_valid %b, pix_ready %b 40 cycles after the span was taken", pix_valid, pix_ready));
+    end
+
+    // Reads sent more than the copy's lag of 16 ring cycles after that show the pixels
+    waiting_ns = $realtime + 17.0 * ring_period_ns;
+    waiting_reads = 0;
+    while (waiting_reads < 4) begin
+      read_status(value, sent_ns);
+      if (sent_ns >= waiting_ns) begin
+        waiting_reads++;
+        if (value[STATUS_IDLE] !== 1'b0) begin
+          fail($sformatf("STATUS %h with six pixels waiting in the output FIFO, expected IDLE clear", value));
+        end
+      end
+    end
+
+    // An apply ends while they wait, and IDLE stays clear all along
+    apply_polling_status(0, "apply with pixels waiting", pending_reads, busy_reads);
+    if (busy_reads != pending_reads) begin
+      fail($sformatf("%0d of %0d STATUS reads during the apply with pixels waiting show IDLE set",
+                     pending_reads - busy_reads, pending_reads));
+    end
+    u_ring.read(REG_STATUS, value);
+    if (value[STATUS_IDLE] !== 1'b0 || value[STATUS_APPLIED] !== 1'b1) begin
+      fail($sformatf("STATUS %h after the apply with pixels waiting, expected APPLIED set and IDLE clear", value));
+    end
+    after_edge();
+    if (pix_valid !== 1'b1 || u_pixels.pixels_total != pixels_before) begin
+      fail($sformatf("pix_valid %b and %0d pixels taken after the apply, expected the six pixels still waiting",
+                     pix_valid, u_pixels.pixels_total - pixels_before));
+    end
+    $display("bench: %0d STATUS reads with pixels waiting, %0d during the apply", waiting_reads, pending_reads);
+
+    // Drained and checked, then IDLE once the copy has caught up
+    u_pixels.ready_percent = 100;
+    wait_done("six pixels after the apply");
+    if (u_pixels.pixels_total != pixels_before + 6) begin
+      fail($sformatf("%0d pixels delivered after pix_ready rose, expected 6", u_pixels.pixels_total - pixels_before));
+    end
+    check_status(0);
+
+    // An apply on the empty block: the copy is older than the apply at first, so only some reads
+    // can show it
+    apply_polling_status(0, "apply on an empty block", pending_reads, busy_reads);
+    if (busy_reads == 0) begin
+      fail($sformatf("none of %0d STATUS reads during an apply on an empty block shows IDLE clear", pending_reads));
+    end
+    $display("bench: %0d of %0d STATUS reads during an apply on an empty block show IDLE clear", busy_reads,
+             pending_reads);
+    push_short_span(0, 6);
+    wait_done("six pixels after the apply on an empty block");
+    check_status(0);
+    check_counters("idle");
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "misses": run_misses();
+      "folds": run_folds();
+      "reduction": run_reduction();
+      "formats": run_formats();
+      "resets_paint": run_resets_paint();
+      "resets_ring": run_resets_ring();
+      "resets_both": run_resets_both();
+      "cdc_sweep": run_cdc_sweep();
+      "apply": run_apply();
+      "axi_errors": run_axi_errors();
+      "random_start": run_random_start();
+      "idle": run_idle();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Power-on and the run
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1494,8 +1661,23 @@ module shingle_pg_tb;
       u_axi.trace = 1'b1;
       u_spans.trace = 1'b1;
     end
-    if (test_name == "cdc_sweep") begin
-      watchdog_ns = 6.0e6;
+
+    // A list such as folds,reduction runs its tests in turn in one simulation
+    begin
+      int start;
+      start = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == ",") begin
+          test_list.push_back(test_name.substr(start, index - 1));
+          start = index + 1;
+        end
+      end
+    end
+
+    // The watchdog allows for every test of the list
+    watchdog_ns = 0.0;
+    foreach (test_list[index]) begin
+      watchdog_ns += test_list[index] == "cdc_sweep" ? 6.0e6 : 2.0e6;
     end
 
     rst_n = 1'b0;
@@ -1512,21 +1694,9 @@ module shingle_pg_tb;
     fabric_reset = 1'b0;
     repeat (4) @(posedge clk);
 
-    case (test_name)
-      "workload": run_workload();
-      "misses": run_misses();
-      "folds": run_folds();
-      "reduction": run_reduction();
-      "formats": run_formats();
-      "resets_paint": run_resets_paint();
-      "resets_ring": run_resets_ring();
-      "resets_both": run_resets_both();
-      "cdc_sweep": run_cdc_sweep();
-      "apply": run_apply();
-      "axi_errors": run_axi_errors();
-      "random_start": run_random_start();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (test_list[index]) begin
+      run_test(test_list[index]);
+    end
     finish_run();
   end
 
