diff -ruN a/rtl/config_divider.sv b/rtl/config_divider.sv
--- a/rtl/config_divider.sv
+++ b/rtl/config_divider.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               scan_en,
   input  logic                               rst_both,
   input  shingle_pg_pkg::config_t            cfg,
   input  logic                               apply_start,
@@ -45,6 +46,9 @@
   logic [1:0][29:0] multiple_over;
   logic [1:0][27:0] multiple;
   logic [1:0][27:0] previous;
+  logic             divide_clk;
+  logic             result_load;
+  logic             result_clk;
 
   // Axis settings
   assign clamp[0] = (cfg.wrap_u == WRAP_CLAMP);
@@ -87,6 +91,29 @@
     end
   end
 
+  // Division clock
+  clock_gate u_divide_gate (
+    .clk(clk),
+    .enable(apply_start | (phase == RECIPROCAL) | (phase == RESIDUE)),
+    .test_enable(scan_en),
+    .gated_clk(divide_clk)
+  );
+
+  // Result clock
+  always_comb begin
+    result_load = rst_both | (phase == RECIPROCAL) | ((phase == RESIDUE) & phase_end);
+    for (int k = 1; k < LANES; k++) begin
+      result_load = result_load | ((phase == MULTIPLE) & (counter == 5'(k - 1)));
+    end
+  end
+
+  clock_gate u_result_gate (
+    .clk(clk),
+    .enable(result_load),
+    .test_enable(scan_en),
+    .gated_clk(result_clk)
+  );
+
   for (genvar axis = 0; axis < 2; axis++) begin : g_axis
 
     // Restoring division step, with a dividend of all ones for the reciprocal
@@ -95,11 +122,11 @@
     assign quotient_bit[axis] = ~trial[axis][14];
     assign next_remainder[axis] = quotient_bit[axis] ? trial[axis][12:0] : shifted[axis][12:0];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge divide_clk) begin
       if (apply_start | (phase == RECIPROCAL) & phase_end) begin
         remainder[axis] <= '0;
         dividend[axis] <= coefficient[axis][23:16] ^ {8{coefficient[axis][23]}};
-      end else if ((phase == RECIPROCAL) | (phase == RESIDUE)) begin
+      end else begin
         remainder[axis] <= next_remainder[axis];
         dividend[axis] <= {dividend[axis][6:0], 1'b0};
       end
@@ -139,7 +166,7 @@
     end
 
     // Results
-    always_ff @(posedge clk) begin
+    always_ff @(posedge result_clk) begin
       if (rst_both) begin
         reciprocal[axis] <= '0;
         step[axis] <= '0;
diff -ruN a/rtl/fill_convert.sv b/rtl/fill_convert.sv
--- a/rtl/fill_convert.sv
+++ b/rtl/fill_convert.sv
@@ -8,6 +8,7 @@
 (
   input  logic         clk,
   input  logic         rst_timed_n,
+  input  logic         scan_en,
   input  config_t      cfg,
 
   // Beat from read_tracker, held for as many cycles as it has pairs
@@ -122,6 +123,7 @@
   logic [7:0]  decode_addr;
   logic [31:0] decode_even;
   logic [31:0] decode_odd;
+  logic        decode_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_timed_n) begin
@@ -131,16 +133,21 @@
     end
   end
 
+  clock_gate u_decode_gate (
+    .clk(clk),
+    .enable(split_active),
+    .test_enable(scan_en),
+    .gated_clk(decode_clk)
+  );
+
   // An error response is written as transparent black
-  always_ff @(posedge clk) begin
-    if (split_active) begin
-      decode_row_done <= beat_last && (pair == last_pair);
-      decode_slot <= beat_slot;
-      decode_ypar <= beat_row[0];
-      decode_addr <= {beat_slot, beat_row[2:1], write_index};
-      decode_even <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_even);
-      decode_odd <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_odd);
-    end
+  always_ff @(posedge decode_clk) begin
+    decode_row_done <= beat_last && (pair == last_pair);
+    decode_slot <= beat_slot;
+    decode_ypar <= beat_row[0];
+    decode_addr <= {beat_slot, beat_row[2:1], write_index};
+    decode_even <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_even);
+    decode_odd <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_odd);
   end
 
   // Multiply stage, c * a + 128
@@ -151,6 +158,7 @@
   logic [7:0]  product_addr;
   logic [1:0][7:0]       product_alpha;
   logic [1:0][2:0][15:0] product_color;
+  logic                  product_clk;
 
   logic [1:0][31:0] decoded;
 
@@ -165,17 +173,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (decode_valid) begin
-      product_row_done <= decode_row_done;
-      product_slot <= decode_slot;
-      product_ypar <= decode_ypar;
-      product_addr <= decode_addr;
-      for (int t = 0; t < 2; t++) begin
-        product_alpha[t] <= decoded[t][31:24];
-        for (int c = 0; c < 3; c++) begin
-          product_color[t][c] <= ({8'd0, decoded[t][8*c +: 8]} * {8'd0, decoded[t][31:24]}) + 16'd128;
-        end
+  clock_gate u_product_gate (
+    .clk(clk),
+    .enable(decode_valid),
+    .test_enable(scan_en),
+    .gated_clk(product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
+    product_row_done <= decode_row_done;
+    product_slot <= decode_slot;
+    product_ypar <= decode_ypar;
+    product_addr <= decode_addr;
+    for (int t = 0; t < 2; t++) begin
+      product_alpha[t] <= decoded[t][31:24];
+      for (int c = 0; c < 3; c++) begin
+        product_color[t][c] <= ({8'd0, decoded[t][8*c +: 8]} * {8'd0, decoded[t][31:24]}) + 16'd128;
       end
     end
   end
@@ -183,6 +196,7 @@
   // Rounding stage, (t + (t >> 8)) >> 8
   logic [1:0][31:0]      premultiplied;
   logic [1:0][2:0][15:0] rounded;
+  logic                  fill_clk;
 
   always_comb begin
     for (int t = 0; t < 2; t++) begin
@@ -204,14 +218,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (product_valid) begin
-      fill_ypar <= product_ypar;
-      fill_addr <= product_addr;
-      fill_data_even <= premultiplied[0];
-      fill_data_odd <= premultiplied[1];
-      row_done_slot <= product_slot;
-    end
+  clock_gate u_fill_gate (
+    .clk(clk),
+    .enable(product_valid),
+    .test_enable(scan_en),
+    .gated_clk(fill_clk)
+  );
+
+  always_ff @(posedge fill_clk) begin
+    fill_ypar <= product_ypar;
+    fill_addr <= product_addr;
+    fill_data_even <= premultiplied[0];
+    fill_data_odd <= premultiplied[1];
+    row_done_slot <= product_slot;
   end
 
   assign convert_idle = !split_active && !decode_valid && !product_valid && !fill_valid;
diff -ruN a/rtl/miss_queue.sv b/rtl/miss_queue.sv
--- a/rtl/miss_queue.sv
+++ b/rtl/miss_queue.sv
@@ -12,6 +12,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_timed_n,
+  input  logic                   scan_en,
   input  logic                   rst_both,
   input  config_t                cfg,
 
@@ -288,6 +289,7 @@
   logic [18:0] allocation_product;
   logic        allocation_moves;
   logic        allocation_open;
+  logic        allocation_clk;
 
   assign allocation_open = !allocation_valid;
   assign alloc_valid = pick_valid && victim_found && broadcast_free && allocation_open;
@@ -336,12 +338,21 @@
         entry_tile[k] <= report_tile[k];
       end
     end
-    if (alloc_valid) begin
-      allocation_slot <= victim;
-      allocation_column <= pick_tile[7:0];
-      allocation_rows <= pick_rows;
-      allocation_product <= pick_tile[15:8] * cfg.pitch[15:5];
-    end
+  end
+
+  // Allocation registers
+  clock_gate u_allocation_gate (
+    .clk(clk),
+    .enable(alloc_valid),
+    .test_enable(scan_en),
+    .gated_clk(allocation_clk)
+  );
+
+  always_ff @(posedge allocation_clk) begin
+    allocation_slot <= victim;
+    allocation_column <= pick_tile[7:0];
+    allocation_rows <= pick_rows;
+    allocation_product <= pick_tile[15:8] * cfg.pitch[15:5];
   end
 
   // Row issue
@@ -377,6 +388,7 @@
   logic [3:0]  issue_rows_left;
   logic        issue_fire;
   logic        issue_open;
+  logic        issue_clk;
 
   assign issue_open = !issue_valid || (issue_fire && (issue_rows_left == 4'd1));
   assign allocation_moves = allocation_valid && issue_open;
@@ -391,13 +403,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_issue_gate (
+    .clk(clk),
+    .enable(allocation_moves || issue_fire),
+    .test_enable(scan_en),
+    .gated_clk(issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
     if (allocation_moves) begin
       issue_address <= first_address;
       issue_slot <= allocation_slot;
       issue_row <= 3'd0;
       issue_rows_left <= allocation_rows;
-    end else if (issue_fire) begin
+    end else begin
       issue_address <= issue_address + {16'd0, cfg.pitch};
       issue_row <= issue_row + 3'd1;
       issue_rows_left <= issue_rows_left - 4'd1;
@@ -430,10 +449,14 @@
   // writes that each row takes.
   logic ar_accepted;
   logic ar_open;
+  logic ar_clk;
 
   assign ar_accepted = axi_arvalid && axi_arready;
   assign ar_open = !axi_arvalid;
-  assign issue_fire = rst_timed_n && issue_valid && free_found && ar_open;
+
+  // The fire reads the outstanding flags directly, since an empty AR register leaves every ID
+  // that is not outstanding free. This keeps the enables of the issue and AR clock gates short.
+  assign issue_fire = rst_timed_n && issue_valid && ar_open && (id_outstanding != 8'hff);
 
   always_ff @(posedge clk) begin
     if (rst_both) begin
@@ -452,14 +475,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (issue_fire) begin
-      axi_arid <= free_id;
-      axi_araddr <= issue_address;
-      axi_arlen <= burst_length;
-      ar_slot <= issue_slot;
-      ar_row <= issue_row;
-    end
+  clock_gate u_ar_gate (
+    .clk(clk),
+    .enable(issue_fire),
+    .test_enable(scan_en),
+    .gated_clk(ar_clk)
+  );
+
+  always_ff @(posedge ar_clk) begin
+    axi_arid <= free_id;
+    axi_araddr <= issue_address;
+    axi_arlen <= burst_length;
+    ar_slot <= issue_slot;
+    ar_row <= issue_row;
   end
 
   assign axi_arsize = 3'd3;
diff -ruN a/rtl/paint_lane.sv b/rtl/paint_lane.sv
--- a/rtl/paint_lane.sv
+++ b/rtl/paint_lane.sv
@@ -139,6 +139,7 @@
   tag_lookup u_lookup (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .quad_valid(fold_valid),
     .quad_pixel(fold_pixel),
     .quad_seq(fold_seq),
diff -ruN a/rtl/read_tracker.sv b/rtl/read_tracker.sv
--- a/rtl/read_tracker.sv
+++ b/rtl/read_tracker.sv
@@ -10,6 +10,7 @@
 (
   input  logic         clk,
   input  logic         rst_timed_n,
+  input  logic         scan_en,
   input  logic         rst_both,
   input  config_t      cfg,
 
@@ -129,6 +130,7 @@
   logic beat_stray;
   logic beat_keep;
   logic beat_final;
+  logic beat_clk;
 
   assign ar_accepted = axi_arvalid && axi_arready;
   assign beat_hit = capture_valid && outstanding[capture_id];
@@ -189,15 +191,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (beat_keep) begin
-      beat_data <= capture_data;
-      beat_error <= (capture_resp != 2'b00);
-      beat_slot <= slot_of[capture_id];
-      beat_row <= row_of[capture_id];
-      beat_index <= 2'(beats_per_row - beats_left[capture_id]);
-      beat_last <= beat_final;
-    end
+  clock_gate u_beat_gate (
+    .clk(clk),
+    .enable(beat_keep),
+    .test_enable(scan_en),
+    .gated_clk(beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    beat_data <= capture_data;
+    beat_error <= (capture_resp != 2'b00);
+    beat_slot <= slot_of[capture_id];
+    beat_row <= row_of[capture_id];
+    beat_index <= 2'(beats_per_row - beats_left[capture_id]);
+    beat_last <= beat_final;
   end
 
   // Protocol checks
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -12,6 +12,7 @@
   input  logic          ring_clk,
   input  logic          rst_ring_n,
   input  logic          rst_ring_sync_n,
+  input  logic          scan_en,
 
   // Ring input
   input  logic          ring_in_valid,
@@ -77,6 +78,8 @@
   logic write;
   logic [31:0] read_value;
   logic [47:0] response;
+  logic output_clk;
+  logic file_clk;
 
   logic [31:0] tex_base;
   logic [15:0] tex_pitch;
@@ -154,16 +157,28 @@
     end
   end
 
-  always_ff @(posedge ring_clk) begin
-    if (accept) begin
-      ring_out_data <= response;
-    end
+  clock_gate u_output_gate (
+    .clk(ring_clk),
+    .enable(accept),
+    .test_enable(scan_en),
+    .gated_clk(output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    ring_out_data <= response;
   end
 
   // Register file
   // It feeds the shadow registers, which survive a ring reset, so it takes the
   // clock-timed reset and never changes between clock edges.
-  always_ff @(posedge ring_clk) begin
+  clock_gate u_file_gate (
+    .clk(ring_clk),
+    .enable(!rst_ring_sync_n | write),
+    .test_enable(scan_en),
+    .gated_clk(file_clk)
+  );
+
+  always_ff @(posedge file_clk) begin
     if (!rst_ring_sync_n) begin
       tex_base <= '0;
       tex_pitch <= '0;
@@ -179,7 +194,7 @@
       xform_e <= '0;
       xform_f <= '0;
       modulate <= 32'hffff_ffff;
-    end else if (write) begin
+    end else begin
       case (in_address)
         ADDR_TEX_BASE: tex_base <= in_value;
         ADDR_TEX_PITCH: tex_pitch <= in_value[15:0];
diff -ruN a/rtl/shingle_pg.sv b/rtl/shingle_pg.sv
--- a/rtl/shingle_pg.sv
+++ b/rtl/shingle_pg.sv
@@ -218,6 +218,7 @@
     .ring_clk(ring_clk),
     .rst_ring_n(rst_ring_n),
     .rst_ring_sync_n(rst_ring_timed_n),
+    .scan_en(scan_en),
     .ring_in_valid(ring_in_valid),
     .ring_in_ready(ring_in_ready),
     .ring_in_data(ring_in_data),
@@ -282,6 +283,7 @@
   ) u_config_divider (
     .clk(clk),
     .rst_n(rst_paint_n),
+    .scan_en(scan_en),
     .rst_both(rst_both),
     .cfg(cfg),
     .apply_start(apply_start),
@@ -314,6 +316,7 @@
   ) u_span_walker (
     .clk(clk),
     .rst_n(rst_paint_n),
+    .scan_en(scan_en),
     .cfg(cfg),
     .reciprocal(reciprocal),
     .step(step),
@@ -379,6 +382,7 @@
   ) u_miss_queue (
     .clk(clk),
     .rst_timed_n(rst_paint_timed_n),
+    .scan_en(scan_en),
     .rst_both(rst_both),
     .cfg(cfg),
     .lane_look_valid(lane_look_valid),
@@ -417,6 +421,7 @@
   tag_store u_tag_store (
     .clk(clk),
     .rst_timed_n(rst_paint_timed_n),
+    .scan_en(scan_en),
     .apply_start(apply_start),
     .alloc_valid(alloc_valid),
     .alloc_slot(alloc_slot),
@@ -439,6 +444,7 @@
   read_tracker u_read_tracker (
     .clk(clk),
     .rst_timed_n(rst_paint_timed_n),
+    .scan_en(scan_en),
     .rst_both(rst_both),
     .cfg(cfg),
     .axi_arvalid(axi_arvalid),
@@ -470,6 +476,7 @@
   fill_convert u_fill_convert (
     .clk(clk),
     .rst_timed_n(rst_paint_timed_n),
+    .scan_en(scan_en),
     .cfg(cfg),
     .beat_valid(beat_valid),
     .beat_data(beat_data),
diff -ruN a/rtl/span_walker.sv b/rtl/span_walker.sv
--- a/rtl/span_walker.sv
+++ b/rtl/span_walker.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               scan_en,
   input  shingle_pg_pkg::config_t            cfg,
   input  logic        [1:0][20:0]            reciprocal,
   input  logic        [1:0][LANES-1:0][27:0] step,
@@ -45,6 +46,10 @@
   logic               command_paints;
   logic        [4:1]  stage_load;
   logic               span_load;
+  logic               product_clk;
+  logic               sum_clk;
+  logic               quotient_clk;
+  logic               remainder_clk;
   logic        [1:0]  clamp;
   logic        [1:0][12:0] modulus;
   logic        [1:0][11:0] limit;
@@ -109,20 +114,53 @@
     end
   end
 
+  // Stage clocks of both axes
+  clock_gate u_product_gate (
+    .clk(clk),
+    .enable(stage_load[1]),
+    .test_enable(scan_en),
+    .gated_clk(product_clk)
+  );
+
+  clock_gate u_sum_gate (
+    .clk(clk),
+    .enable(stage_load[2]),
+    .test_enable(scan_en),
+    .gated_clk(sum_clk)
+  );
+
+  clock_gate u_quotient_gate (
+    .clk(clk),
+    .enable(stage_load[3]),
+    .test_enable(scan_en),
+    .gated_clk(quotient_clk)
+  );
+
+  clock_gate u_remainder_gate (
+    .clk(clk),
+    .enable(stage_load[4]),
+    .test_enable(scan_en),
+    .gated_clk(remainder_clk)
+  );
+
   // Span length along the pipeline
+  always_ff @(posedge product_clk) begin
+    product_length <= command_length;
+  end
+
+  always_ff @(posedge sum_clk) begin
+    sum_length <= product_length;
+  end
+
+  always_ff @(posedge quotient_clk) begin
+    quotient_length <= sum_length;
+  end
+
+  always_ff @(posedge remainder_clk) begin
+    remainder_length <= quotient_length;
+  end
+
   always_ff @(posedge clk) begin
-    if (stage_load[1]) begin
-      product_length <= command_length;
-    end
-    if (stage_load[2]) begin
-      sum_length <= product_length;
-    end
-    if (stage_load[3]) begin
-      quotient_length <= sum_length;
-    end
-    if (stage_load[4]) begin
-      remainder_length <= quotient_length;
-    end
     if (span_load) begin
       remaining <= remainder_length;
     end else if (advance_group) begin
@@ -132,9 +170,8 @@
 
   // Axis datapaths
   walker_start u_start_u (
-    .clk(clk),
-    .load_product(stage_load[1]),
-    .load_sum(stage_load[2]),
+    .product_clk(product_clk),
+    .sum_clk(sum_clk),
     .coefficient_x(cfg.a),
     .coefficient_y(cfg.b),
     .offset(cfg.c),
@@ -144,9 +181,8 @@
   );
 
   walker_start u_start_v (
-    .clk(clk),
-    .load_product(stage_load[1]),
-    .load_sum(stage_load[2]),
+    .product_clk(product_clk),
+    .sum_clk(sum_clk),
     .coefficient_x(cfg.d),
     .coefficient_y(cfg.e),
     .offset(cfg.f),
@@ -156,9 +192,8 @@
   );
 
   walker_reduce u_reduce_u (
-    .clk(clk),
-    .load_quotient(stage_load[3]),
-    .load_remainder(stage_load[4]),
+    .quotient_clk(quotient_clk),
+    .remainder_clk(remainder_clk),
     .clamp(clamp[0]),
     .start(start[0]),
     .reciprocal(reciprocal[0]),
@@ -167,9 +202,8 @@
   );
 
   walker_reduce u_reduce_v (
-    .clk(clk),
-    .load_quotient(stage_load[3]),
-    .load_remainder(stage_load[4]),
+    .quotient_clk(quotient_clk),
+    .remainder_clk(remainder_clk),
     .clamp(clamp[1]),
     .start(start[1]),
     .reciprocal(reciprocal[1]),
diff -ruN a/rtl/tag_lookup.sv b/rtl/tag_lookup.sv
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -8,6 +8,7 @@
 module tag_lookup (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Quad from S7
   input  logic        quad_valid,
@@ -106,6 +107,7 @@
   logic [15:0] tag_write_tile;
   logic        tag_write_present;
   logic        tag_write_valid;
+  logic        tag_clk;
 
   // Fill register
   logic        fill_write_valid;
@@ -175,7 +177,14 @@
   end
 
   // Tag copy, written from the write register at the end of its cycle
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_tag_gate (
+    .clk(clk),
+    .enable((|tag_write_select) | tag_write_clear),
+    .test_enable(scan_en),
+    .gated_clk(tag_clk)
+  );
+
+  always_ff @(posedge tag_clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_present <= 16'd0;
       tag_valid <= 16'd0;
@@ -192,7 +201,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge tag_clk) begin
     for (int slot = 0; slot < TAGS; slot++) begin
       if (tag_write_select[slot]) begin
         tag_tile[slot] <= tag_write_tile;
diff -ruN a/rtl/tag_store.sv b/rtl/tag_store.sv
--- a/rtl/tag_store.sv
+++ b/rtl/tag_store.sv
@@ -9,6 +9,7 @@
 (
   input  logic              clk,
   input  logic              rst_timed_n,
+  input  logic              scan_en,
   input  logic              apply_start,
 
   // Allocation from miss_queue
@@ -36,6 +37,7 @@
 );
 
   logic [15:0][3:0] rows_left;
+  logic             tags_clk;
 
   // Completion of the slot's last row
   logic tile_complete;
@@ -44,7 +46,14 @@
   assign broadcast_free = !apply_start && !tile_complete;
 
   // Master tags and row counts
-  always_ff @(posedge clk) begin
+  clock_gate u_tags_gate (
+    .clk(clk),
+    .enable(!rst_timed_n || apply_start || row_done_valid || alloc_valid),
+    .test_enable(scan_en),
+    .gated_clk(tags_clk)
+  );
+
+  always_ff @(posedge tags_clk) begin
     if (!rst_timed_n || apply_start) begin
       for (int s = 0; s < TAGS; s++) begin
         tag_state[s] <= TAG_INVALID;
@@ -64,7 +73,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge tags_clk) begin
     if (alloc_valid) begin
       tag_tile[alloc_slot] <= alloc_tile;
     end
diff -ruN a/rtl/walker_reduce.sv b/rtl/walker_reduce.sv
--- a/rtl/walker_reduce.sv
+++ b/rtl/walker_reduce.sv
@@ -5,9 +5,8 @@
 // the complement follow at the output. Clamp passes the exact start on.
 
 module walker_reduce (
-  input  logic               clk,
-  input  logic               load_quotient,
-  input  logic               load_remainder,
+  input  logic               quotient_clk,
+  input  logic               remainder_clk,
   input  logic               clamp,
   input  logic signed [37:0] start,
   input  logic        [20:0] reciprocal,
@@ -33,11 +32,9 @@
   assign magnitude = start[36:0] ^ {37{start[37]}};
   assign estimate = magnitude[36:16] * reciprocal;
 
-  always_ff @(posedge clk) begin
-    if (load_quotient) begin
-      quotient <= estimate[34:21];
-      quotient_start <= start;
-    end
+  always_ff @(posedge quotient_clk) begin
+    quotient <= estimate[34:21];
+    quotient_start <= start;
   end
 
   // S4 remainder estimate, in [0, 2P)
@@ -45,11 +42,9 @@
   assign product_low = 14'(quotient * modulus);
   assign remainder_estimate = remainder_low - product_low;
 
-  always_ff @(posedge clk) begin
-    if (load_remainder) begin
-      remainder <= remainder_estimate;
-      remainder_start <= quotient_start;
-    end
+  always_ff @(posedge remainder_clk) begin
+    remainder <= remainder_estimate;
+    remainder_start <= quotient_start;
   end
 
   // Correction and sign
diff -ruN a/rtl/walker_start.sv b/rtl/walker_start.sv
--- a/rtl/walker_start.sv
+++ b/rtl/walker_start.sv
@@ -3,9 +3,8 @@
 // screen coordinate, and S2 adds the four of them with the offset in one sum.
 
 module walker_start (
-  input  logic               clk,
-  input  logic               load_product,
-  input  logic               load_sum,
+  input  logic               product_clk,
+  input  logic               sum_clk,
   input  logic signed [23:0] coefficient_x,
   input  logic signed [23:0] coefficient_y,
   input  logic signed [31:0] offset,
@@ -21,13 +20,11 @@
   logic signed [37:0] sum;
 
   // S1 partial products
-  always_ff @(posedge clk) begin
-    if (load_product) begin
-      product_x_low <= coefficient_x * $signed({1'b0, x[5:0]});
-      product_x_high <= coefficient_x * $signed({1'b0, x[11:6]});
-      product_y_low <= coefficient_y * $signed({1'b0, y[5:0]});
-      product_y_high <= coefficient_y * $signed({1'b0, y[11:6]});
-    end
+  always_ff @(posedge product_clk) begin
+    product_x_low <= coefficient_x * $signed({1'b0, x[5:0]});
+    product_x_high <= coefficient_x * $signed({1'b0, x[11:6]});
+    product_y_low <= coefficient_y * $signed({1'b0, y[5:0]});
+    product_y_high <= coefficient_y * $signed({1'b0, y[11:6]});
   end
 
   // S2 sum, moved to texel centres by half a texel
@@ -35,10 +32,8 @@
              + 38'(product_y_low) + (38'(product_y_high) <<< 6)
              + 38'(offset) - 38'sd32768;
 
-  always_ff @(posedge clk) begin
-    if (load_sum) begin
-      start <= sum;
-    end
+  always_ff @(posedge sum_clk) begin
+    start <= sum;
   end
 
 endmodule
