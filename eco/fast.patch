--- a/design.json
+++ b/design.json
@@ -36,8 +36,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 6.313,
-      "target_ns": 6.313
+      "period_ns": 5.739,
+      "target_ns": 5.739
     },
     {
       "port": "ring_clk",
@@ -74,18 +74,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=misses",
-      "+test=folds,reduction",
-      "+test=formats",
-      "+test=resets_paint",
-      "+test=resets_ring",
-      "+test=resets_both",
-      "+test=cdc_sweep",
-      "+test=apply",
-      "+test=axi_errors",
-      "+test=random_start +seed=7",
-      "+test=modulate,modulate_idle"
+      "+test=workload +period_ns=5.739",
+      "+test=misses +period_ns=5.739",
+      "+test=folds,reduction +period_ns=5.739",
+      "+test=formats +period_ns=5.739",
+      "+test=resets_paint +period_ns=5.739",
+      "+test=resets_ring +period_ns=5.739",
+      "+test=resets_both +period_ns=5.739",
+      "+test=cdc_sweep +period_ns=5.739",
+      "+test=apply +period_ns=5.739",
+      "+test=axi_errors +period_ns=5.739",
+      "+test=random_start +seed=7 +period_ns=5.739",
+      "+test=modulate,modulate_idle +period_ns=5.739"
     ]
   },
   "spec": "doc/specification.rst",
@@ -97,7 +97,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/fast.sdc"
     ]
   },
   "goal": {
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -110,7 +110,7 @@
 
   // Revision field, set by tie cells
   revision_tie #(
-    .VALUE(8'h03)
+    .VALUE(8'h04)
   ) u_revision (
     .value(revision)
   );
--- a/rtl/coord_unit.sv
+++ b/rtl/coord_unit.sv
@@ -3,6 +3,9 @@
 // axis mode. The stage register feeds the lookup directly, so during a replay it reloads
 // the last three groups from the lookup's history instead. A new group is taken only while
 // grp_hold is low, and every group gets a two-bit sequence number, the same in every lane.
+// The register also carries what the lookup needs besides the tags: the read enable and,
+// per axis, whether the two indices share a bank. The key that the lookup compares with the
+// tags is kept once more in registers of its own (below).
 
 module coord_unit (
   input  logic        clk,
@@ -33,102 +36,199 @@
   input  logic [10:0] replay_y1,
   input  logic [7:0]  replay_fx,
   input  logic [7:0]  replay_fy,
+  input  logic        replay_split_x,
+  input  logic        replay_split_y,
 
   // Quad to the lookup
   output logic        quad_valid,
   output logic        quad_pixel,
+  output logic        quad_read,
   output logic [1:0]  quad_seq,
   output logic [10:0] quad_x0,
   output logic [10:0] quad_x1,
   output logic [10:0] quad_y0,
   output logic [10:0] quad_y1,
   output logic [7:0]  quad_fx,
-  output logic [7:0]  quad_fy
+  output logic [7:0]  quad_fy,
+  output logic        quad_split_x,
+  output logic        quad_split_y,
+
+  // Lookup key, the same values again
+  output logic [31:0] key_tiles [2],
+  output logic [1:0]  key_x_parity,
+  output logic [1:0]  key_y_parity,
+  output logic        key_split_x,
+  output logic        key_split_y,
+  output logic [1:0]  key_seq
 );
 
   import shingle_pg_pkg::*;
 
+  typedef struct packed {
+    logic        split;
+    logic [10:0] second;
+    logic [10:0] first;
+  } fold_t;
+
+  // Sum of two 11-bit words and a carry in, with the carry out on top, as a parallel prefix
+  // of generate and propagate terms. The fold's sums and compares follow the long wire from
+  // S6, where a rippled carry left too little of the cycle.
+  function automatic logic [11:0] prefix_sum(
+    input logic [10:0] first_word,
+    input logic [10:0] second_word,
+    input logic carry_in
+  );
+    logic [10:0] propagate_bits;
+    logic [10:0] group_generate;
+    logic [10:0] group_propagate;
+    logic [11:0] carry;
+    propagate_bits = first_word ^ second_word;
+    group_generate = first_word & second_word;
+    group_propagate = propagate_bits;
+    group_generate[0] = group_generate[0] | (propagate_bits[0] & carry_in);
+    for (int distance = 1; distance < 11; distance = distance * 2) begin
+      for (int position = 10; position >= distance; position--) begin
+        group_generate[position] = group_generate[position]
+          | (group_propagate[position] & group_generate[position - distance]);
+        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
+      end
+    end
+    carry = {group_generate, carry_in};
+    return {carry[11], propagate_bits ^ carry[10:0]};
+  endfunction
+
   // Both indices of one axis, i0 and i0 + 1, folded into [0, size) by the axis mode. The
   // walker has already reduced the position, so i0 lies in [-1, size] for clamp, [0, size)
-  // for wrap and [0, 2 * size) for mirror. Every case is selected from i0 directly, so the
-  // fold costs one adder and a multiplexer after the long wire from S6.
-  function automatic logic [21:0] fold_pair(
+  // for wrap and [0, 2 * size) for mirror. Every case is selected from i0 directly, and
+  // every compare is with a constant of the size, so the fold costs one adder and a
+  // multiplexer after the long wire from S6. The reflections need only their low 11 bits,
+  // 2 * last + 1 - i0 = ~i0 + 2 * last + 2 and 2 * last - i0 = ~i0 + 2 * last + 1.
+  //
+  // split tells whether the pair holds two different indices of one parity, which then
+  // share a bank. Only the seam of an odd size under wrap does that: mirror folds onto
+  // neighbours or onto one texel, and clamp too, since the walker saturates to [-1, size].
+  function automatic fold_t fold_pair(
     input logic signed [13:0] index,
     input logic [10:0] last,
+    input logic [10:0] mirror_first,
+    input logic [10:0] mirror_second,
+    input logic seam,
     input logic [1:0] mode
   );
-    logic signed [13:0] last_wide;
-    logic signed [13:0] reflect_first;
-    logic signed [13:0] reflect_second;
+    logic        negative;
+    logic        below_last;
+    logic        at_last;
+    logic        at_top;
     logic [10:0] increment;
-    logic [10:0] first;
-    logic [10:0] second;
-    last_wide = signed'({3'b000, last});
-    reflect_first = signed'({2'b00, last, 1'b1}) - index;
-    reflect_second = signed'({2'b00, last, 1'b0}) - index;
-    increment = index[10:0] + 11'd1;
+    logic [10:0] reflect_first;
+    logic [10:0] reflect_second;
+    fold_t       pair;
+    logic [11:0] difference;
+    logic [11:0] sum_increment;
+    logic [11:0] sum_first;
+    logic [11:0] sum_second;
+    negative = index[13];
+    difference = prefix_sum(index[10:0], ~last, 1'b1);
+    below_last = negative | ((index[12:11] == 2'd0) & ~difference[11]);
+    at_last = (index[13:11] == 3'd0) & (index[10:0] == last);
+    at_top = (index[13:12] == 2'd0) & (index[11:0] == {last, 1'b1});
+    sum_increment = prefix_sum(index[10:0], 11'd0, 1'b1);
+    sum_first = prefix_sum(~index[10:0], mirror_first, 1'b0);
+    sum_second = prefix_sum(~index[10:0], mirror_second, 1'b0);
+    increment = sum_increment[10:0];
+    reflect_first = sum_first[10:0];
+    reflect_second = sum_second[10:0];
     case (mode)
       WRAP_REPEAT: begin
-        first = index[10:0];
-        second = (index == last_wide) ? 11'd0 : increment;
+        pair.first = index[10:0];
+        pair.second = at_last ? 11'd0 : increment;
+        pair.split = seam & at_last;
       end
       WRAP_MIRROR: begin
-        first = (index <= last_wide) ? index[10:0] : reflect_first[10:0];
-        second = (index < last_wide) ? increment : reflect_second[10:0];
-        if (reflect_first == 14'sd0) begin
-          second = 11'd0;
-        end
+        pair.first = (below_last | at_last) ? index[10:0] : reflect_first;
+        pair.second = at_top ? 11'd0 : (below_last ? increment : reflect_second);
+        pair.split = 1'b0;
       end
       default: begin
-        first = index[10:0];
-        if (index < 14'sd0) begin
-          first = 11'd0;
-        end
-        if (index > last_wide) begin
-          first = last;
-        end
-        second = (index >= last_wide) ? last : increment;
+        pair.first = negative ? 11'd0 : ((below_last | at_last) ? index[10:0] : last);
+        pair.second = below_last ? increment : last;
+        pair.split = 1'b0;
       end
     endcase
-    return {second, first};
+    return pair;
   endfunction
 
   logic [10:0] last_u;
   logic [10:0] last_v;
-  logic [21:0] pair_u;
-  logic [21:0] pair_v;
+  logic [10:0] last_u_next;
+  logic [10:0] last_v_next;
+  logic [9:0]  size_u;
+  logic [9:0]  size_v;
+  logic        seam_u;
+  logic        seam_v;
+  fold_t       pair_u;
+  fold_t       pair_v;
   logic        load;
   logic        gated_clk;
+  logic        key_clk;
   logic [1:0]  next_seq;
+  logic [10:0] load_x0;
+  logic [10:0] load_x1;
+  logic [10:0] load_y0;
+  logic [10:0] load_y1;
+  logic        load_split_x;
+  logic        load_split_y;
+  logic [1:0]  load_seq;
+
+  // Constants of the size per axis: the last texel index, the size for the reflections,
+  // and whether wrap puts the last index and 0 into one bank. The sizes change only at an
+  // apply, while the lanes are idle, and the copies keep their arithmetic off the fold path.
+  assign last_u_next = 11'(width - 12'd1);
+  assign last_v_next = 11'(height - 12'd1);
 
-  // Last texel index per axis. The sizes change only at an apply, while the lanes are
-  // idle, and the copy keeps the decrement off the fold path.
   always_ff @(posedge clk) begin
-    last_u <= 11'(width - 12'd1);
-    last_v <= 11'(height - 12'd1);
+    last_u <= last_u_next;
+    last_v <= last_v_next;
+    size_u <= 10'(last_u_next[9:0] + 10'd1);
+    size_v <= 10'(last_v_next[9:0] + 10'd1);
+    seam_u <= ~last_u_next[0] & (last_u_next != 11'd0);
+    seam_v <= ~last_v_next[0] & (last_v_next != 11'd0);
   end
 
-  assign pair_u = fold_pair(signed'(grp_u[21:8]), last_u, wrap_u);
-  assign pair_v = fold_pair(signed'(grp_v[21:8]), last_v, wrap_v);
+  assign pair_u = fold_pair(signed'(grp_u[21:8]), last_u, {size_u, 1'b0}, {last_u[9:0], 1'b1}, seam_u, wrap_u);
+  assign pair_v = fold_pair(signed'(grp_v[21:8]), last_v, {size_v, 1'b0}, {last_v[9:0], 1'b1}, seam_v, wrap_v);
 
   assign load = replay_load | (grp_valid & ~grp_hold);
 
-  // Valid and sequence number. The group control raises grp_hold in exactly the cycles
-  // in which the lanes see replay_load.
+  // Valid, read enable and sequence number. The group control raises grp_hold in exactly
+  // the cycles in which the lanes see replay_load. quad_read always equals quad_valid &
+  // quad_pixel, so that the bank enables come straight from a register.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       quad_valid <= 1'b0;
+      quad_read <= 1'b0;
       next_seq <= 2'd0;
     end else if (replay_load) begin
       quad_valid <= replay_valid;
+      quad_read <= replay_valid & replay_pixel;
     end else if (!grp_hold) begin
       quad_valid <= grp_valid;
+      quad_read <= grp_valid & grp_pixel;
       if (grp_valid) begin
         next_seq <= next_seq + 2'd1;
       end
     end
   end
 
+  // Next quad
+  assign load_x0 = replay_load ? replay_x0 : pair_u.first;
+  assign load_x1 = replay_load ? replay_x1 : pair_u.second;
+  assign load_y0 = replay_load ? replay_y0 : pair_v.first;
+  assign load_y1 = replay_load ? replay_y1 : pair_v.second;
+  assign load_split_x = replay_load ? replay_split_x : pair_u.split;
+  assign load_split_y = replay_load ? replay_split_y : pair_v.split;
+  assign load_seq = replay_load ? replay_seq : next_seq;
+
   // Gated quad registers
   clock_gate u_gate (
     .clk(clk),
@@ -138,25 +238,37 @@
   );
 
   always_ff @(posedge gated_clk) begin
-    if (replay_load) begin
-      quad_pixel <= replay_pixel;
-      quad_seq <= replay_seq;
-      quad_x0 <= replay_x0;
-      quad_x1 <= replay_x1;
-      quad_y0 <= replay_y0;
-      quad_y1 <= replay_y1;
-      quad_fx <= replay_fx;
-      quad_fy <= replay_fy;
-    end else begin
-      quad_pixel <= grp_pixel;
-      quad_seq <= next_seq;
-      quad_x0 <= pair_u[10:0];
-      quad_x1 <= pair_u[21:11];
-      quad_y0 <= pair_v[10:0];
-      quad_y1 <= pair_v[21:11];
-      quad_fx <= grp_u[7:0];
-      quad_fy <= grp_v[7:0];
+    quad_pixel <= replay_load ? replay_pixel : grp_pixel;
+    quad_seq <= load_seq;
+    quad_x0 <= load_x0;
+    quad_x1 <= load_x1;
+    quad_y0 <= load_y0;
+    quad_y1 <= load_y1;
+    quad_fx <= replay_load ? replay_fx : grp_u[7:0];
+    quad_fy <= replay_load ? replay_fy : grp_v[7:0];
+    quad_split_x <= load_split_x;
+    quad_split_y <= load_split_y;
+  end
+
+  // Lookup key. Every bank address starts at the tag compare, so the key has registers of
+  // its own beside the compare, with two copies of the tile numbers for half of the tags
+  // each, and a gate of its own with the same enable.
+  clock_gate u_key_gate (
+    .clk(clk),
+    .enable(load),
+    .test_enable(scan_en),
+    .gated_clk(key_clk)
+  );
+
+  always_ff @(posedge key_clk) begin
+    for (int copy = 0; copy < 2; copy++) begin
+      key_tiles[copy] <= {load_y1[10:3], load_y0[10:3], load_x1[10:3], load_x0[10:3]};
     end
+    key_x_parity <= {load_x1[0], load_x0[0]};
+    key_y_parity <= {load_y1[0], load_y0[0]};
+    key_split_x <= load_split_x;
+    key_split_y <= load_split_y;
+    key_seq <= load_seq;
   end
 
 endmodule
--- a/rtl/paint_lane.sv
+++ b/rtl/paint_lane.sv
@@ -55,6 +55,7 @@
   // S7 to S8
   logic        fold_valid;
   logic        fold_pixel;
+  logic        fold_read;
   logic [1:0]  fold_seq;
   logic [10:0] fold_x0;
   logic [10:0] fold_x1;
@@ -62,6 +63,14 @@
   logic [10:0] fold_y1;
   logic [7:0]  fold_fx;
   logic [7:0]  fold_fy;
+  logic        fold_split_x;
+  logic        fold_split_y;
+  logic [31:0] key_tiles [2];
+  logic [1:0]  key_x_parity;
+  logic [1:0]  key_y_parity;
+  logic        key_split_x;
+  logic        key_split_y;
+  logic [1:0]  key_seq;
 
   // S8 to S9
   logic        read_valid;
@@ -88,6 +97,8 @@
   logic [10:0] replay_y1;
   logic [7:0]  replay_fx;
   logic [7:0]  replay_fy;
+  logic        replay_split_x;
+  logic        replay_split_y;
 
   // S10 to S8
   logic        phase_valid;
@@ -125,15 +136,26 @@
     .replay_y1(replay_y1),
     .replay_fx(replay_fx),
     .replay_fy(replay_fy),
+    .replay_split_x(replay_split_x),
+    .replay_split_y(replay_split_y),
     .quad_valid(fold_valid),
     .quad_pixel(fold_pixel),
+    .quad_read(fold_read),
     .quad_seq(fold_seq),
     .quad_x0(fold_x0),
     .quad_x1(fold_x1),
     .quad_y0(fold_y0),
     .quad_y1(fold_y1),
     .quad_fx(fold_fx),
-    .quad_fy(fold_fy)
+    .quad_fy(fold_fy),
+    .quad_split_x(fold_split_x),
+    .quad_split_y(fold_split_y),
+    .key_tiles(key_tiles),
+    .key_x_parity(key_x_parity),
+    .key_y_parity(key_y_parity),
+    .key_split_x(key_split_x),
+    .key_split_y(key_split_y),
+    .key_seq(key_seq)
   );
 
   tag_lookup u_lookup (
@@ -142,6 +164,7 @@
     .scan_en(scan_en),
     .quad_valid(fold_valid),
     .quad_pixel(fold_pixel),
+    .quad_read(fold_read),
     .quad_seq(fold_seq),
     .quad_x0(fold_x0),
     .quad_x1(fold_x1),
@@ -149,6 +172,14 @@
     .quad_y1(fold_y1),
     .quad_fx(fold_fx),
     .quad_fy(fold_fy),
+    .quad_split_x(fold_split_x),
+    .quad_split_y(fold_split_y),
+    .key_tiles(key_tiles),
+    .key_x_parity(key_x_parity),
+    .key_y_parity(key_y_parity),
+    .key_split_x(key_split_x),
+    .key_split_y(key_split_y),
+    .key_seq(key_seq),
     .dec_replay(dec_replay),
     .replay_load(replay_load),
     .replay_valid(replay_valid),
@@ -160,6 +191,8 @@
     .replay_y1(replay_y1),
     .replay_fx(replay_fx),
     .replay_fy(replay_fy),
+    .replay_split_x(replay_split_x),
+    .replay_split_y(replay_split_y),
     .phase_valid(phase_valid),
     .phase_seq(phase_seq),
     .phase_x(phase_x),
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -4,6 +4,11 @@
 // banks in its cycle. Folded quads are read in phases. The two groups looked up before the
 // current one are kept, so that on a replay decision the S7 register can reload the last
 // three groups in their order.
+//
+// We compare the x and y halves of every tag with both tile columns and rows of the quad,
+// form the slot of each corner as an AND-OR of one-hot hits, and let each bank take the
+// corner that it reads in this fold phase. The compare starts from S7's own copy of the
+// lookup key.
 
 module tag_lookup (
   input  logic        clk,
@@ -13,6 +18,7 @@
   // Quad from S7
   input  logic        quad_valid,
   input  logic        quad_pixel,
+  input  logic        quad_read,
   input  logic [1:0]  quad_seq,
   input  logic [10:0] quad_x0,
   input  logic [10:0] quad_x1,
@@ -20,6 +26,16 @@
   input  logic [10:0] quad_y1,
   input  logic [7:0]  quad_fx,
   input  logic [7:0]  quad_fy,
+  input  logic        quad_split_x,
+  input  logic        quad_split_y,
+
+  // Lookup key from S7, {y1, y0, x1, x0} tile numbers in one copy for each half of the tags
+  input  logic [31:0] key_tiles [2],
+  input  logic [1:0]  key_x_parity,
+  input  logic [1:0]  key_y_parity,
+  input  logic        key_split_x,
+  input  logic        key_split_y,
+  input  logic [1:0]  key_seq,
 
   // Decision and replay
   input  logic        dec_replay,
@@ -33,6 +49,8 @@
   output logic [10:0] replay_y1,
   output logic [7:0]  replay_fx,
   output logic [7:0]  replay_fy,
+  output logic        replay_split_x,
+  output logic        replay_split_y,
 
   // Committed fold phase from S10
   input  logic        phase_valid,
@@ -94,6 +112,8 @@
     logic [10:0] y1;
     logic [7:0]  fx;
     logic [7:0]  fy;
+    logic        split_x;
+    logic        split_y;
   } entry_t;
 
   // Tag copy and its write register. The three states are kept as two bits: present
@@ -102,16 +122,21 @@
   logic [15:0] tag_present;
   logic [15:0] tag_valid;
   logic [15:0] tag_write_select;
+  logic [15:0] write_select_next;
+  logic [15:0] valid_next;
+  logic [15:0] present_next;
   logic [3:0]  tag_write_slot;
   logic        tag_write_clear;
   logic [15:0] tag_write_tile;
+  logic [15:0] tag_bypass_tile;
   logic        tag_write_present;
   logic        tag_write_valid;
   logic        tag_clk;
 
-  // Fill register
-  logic        fill_write_valid;
-  logic        fill_write_ypar;
+  // Fill register. Each bank has its own copy of the write select, one for its control pins
+  // and one for the address and the conflict, so that no select fans out across the lane.
+  logic [3:0]  fill_bank;
+  logic [3:0]  write_bank;
   logic [7:0]  fill_write_addr;
   logic [31:0] fill_write_even;
   logic [31:0] fill_write_odd;
@@ -127,44 +152,52 @@
   // Lookup terms
   logic [10:0] x_index [2];
   logic [10:0] y_index [2];
+  logic [7:0]  tile_x [2];
+  logic [7:0]  tile_y [2];
+  logic [7:0]  key_x [2][2];
+  logic [7:0]  key_y [2][2];
   logic        phase_match;
   logic        phase_x_now;
   logic        phase_y_now;
-  logic        split_x;
-  logic        split_y;
-  logic [15:0] candidate [4];
-  logic [15:0] copy_kept;
-  logic [3:0]  write_match;
+  logic [15:0] copy_valid;
+  logic [15:0] copy_present;
+  logic [15:0] column_equal [2];
+  logic [15:0] row_equal [2];
+  logic [1:0]  write_column_equal;
+  logic [1:0]  write_row_equal;
   logic [3:0]  write_hit;
-  logic [15:0] tile_equal [4];
-  logic [15:0] match [4];
   logic [15:0] hit [4];
   logic [3:0]  tile_hit;
-  logic [3:0]  hit_slot [4];
   logic [1:0]  column_pick;
   logic [1:0]  row_pick;
+  logic [3:0]  corner_slot [4];
+  logic [7:0]  corner_address [4];
+  logic [3:0]  corner_select [4];
   logic [1:0]  column_now;
   logic [1:0]  row_now;
-  logic [3:0]  fill_banks;
   logic [3:0]  needed_banks;
   logic        all_hit;
   logic        conflict;
   logic        last_phase;
-  logic [7:0]  lookup_address [4];
   logic [15:0] hit_union;
-  logic        first_miss_found;
-  logic [15:0] first_miss_tile;
+  logic        miss_column;
+  logic        miss_row;
 
   // Tag write register, one stage after the broadcast. The slot is kept decoded so that
-  // the bypass select is ready at the start of the lookup cycle.
+  // the bypass select is ready at the start of the lookup cycle, and the tile twice, once
+  // for the sixteen copy slots and once for the bypass compare.
+  always_comb begin
+    for (int slot = 0; slot < TAGS; slot++) begin
+      write_select_next[slot] = tag_wr_valid & (tag_wr_slot == 4'(slot));
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_write_select <= 16'd0;
       tag_write_clear <= 1'b0;
     end else begin
-      for (int slot = 0; slot < TAGS; slot++) begin
-        tag_write_select[slot] <= tag_wr_valid & (tag_wr_slot == 4'(slot));
-      end
+      tag_write_select <= write_select_next;
       tag_write_clear <= tag_wr_clear;
     end
   end
@@ -172,10 +205,39 @@
   always_ff @(posedge clk) begin
     tag_write_slot <= tag_wr_slot;
     tag_write_tile <= tag_wr_tile;
+    tag_bypass_tile <= tag_wr_tile;
     tag_write_present <= (tag_wr_state != TAG_INVALID);
     tag_write_valid <= (tag_wr_state == TAG_VALID);
   end
 
+  // Copy slots that the next cycle's write register leaves alone, with their states after
+  // this cycle's write. They are registers, so that a hit of the copy waits for no decode of
+  // the write in its own cycle.
+  always_comb begin
+    for (int slot = 0; slot < TAGS; slot++) begin
+      if (tag_write_select[slot]) begin
+        present_next[slot] = tag_write_present;
+        valid_next[slot] = tag_write_valid;
+      end else if (tag_write_clear) begin
+        present_next[slot] = 1'b0;
+        valid_next[slot] = 1'b0;
+      end else begin
+        present_next[slot] = tag_present[slot];
+        valid_next[slot] = tag_valid[slot];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_valid <= 16'd0;
+      copy_present <= 16'd0;
+    end else begin
+      copy_valid <= valid_next & ~write_select_next & {16{~tag_wr_clear}};
+      copy_present <= present_next & ~write_select_next & {16{~tag_wr_clear}};
+    end
+  end
+
   // Tag copy, written from the write register at the end of its cycle
   clock_gate u_tag_gate (
     .clk(clk),
@@ -189,15 +251,8 @@
       tag_present <= 16'd0;
       tag_valid <= 16'd0;
     end else begin
-      for (int slot = 0; slot < TAGS; slot++) begin
-        if (tag_write_select[slot]) begin
-          tag_present[slot] <= tag_write_present;
-          tag_valid[slot] <= tag_write_valid;
-        end else if (tag_write_clear) begin
-          tag_present[slot] <= 1'b0;
-          tag_valid[slot] <= 1'b0;
-        end
-      end
+      tag_present <= present_next;
+      tag_valid <= valid_next;
     end
   end
 
@@ -212,14 +267,17 @@
   // Fill register, one stage after the fill bus
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fill_write_valid <= 1'b0;
+      fill_bank <= 4'd0;
+      write_bank <= 4'd0;
     end else begin
-      fill_write_valid <= fill_valid;
+      for (int bank = 0; bank < 4; bank++) begin
+        fill_bank[bank] <= fill_valid & (fill_ypar == (bank >= 2));
+        write_bank[bank] <= fill_valid & (fill_ypar == (bank >= 2));
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    fill_write_ypar <= fill_ypar;
     fill_write_addr <= fill_addr;
     fill_write_even <= fill_data_even;
     fill_write_odd <= fill_data_odd;
@@ -235,6 +293,8 @@
   assign lookup.y1 = quad_y1;
   assign lookup.fx = quad_fx;
   assign lookup.fy = quad_fy;
+  assign lookup.split_x = quad_split_x;
+  assign lookup.split_y = quad_split_y;
 
   // The history always holds the lookups of the last two cycles, bubbles included. A
   // replay decision in cycle c+2 reloads S7 with the lookup of cycle c, and the two
@@ -268,130 +328,138 @@
   assign replay_y1 = history[1].y1;
   assign replay_fx = history[1].fx;
   assign replay_fy = history[1].fy;
+  assign replay_split_x = history[1].split_x;
+  assign replay_split_y = history[1].split_y;
 
   // Fold phase: only the group whose phase S10 committed resumes it
   assign x_index[0] = lookup.x0;
   assign x_index[1] = lookup.x1;
   assign y_index[0] = lookup.y0;
   assign y_index[1] = lookup.y1;
-  assign phase_match = phase_valid & (phase_seq == lookup.seq);
+  assign phase_match = phase_valid & (phase_seq == key_seq);
   assign phase_x_now = phase_match & phase_x;
   assign phase_y_now = phase_match & phase_y;
+  assign last_phase = (phase_x_now == key_split_x) & (phase_y_now == key_split_y);
 
-  // Two different texels of one parity on an axis share a bank
-  assign split_x = (lookup.x0[0] == lookup.x1[0]) & (lookup.x0 != lookup.x1);
-  assign split_y = (lookup.y0[0] == lookup.y1[0]) & (lookup.y0 != lookup.y1);
-  assign last_phase = (phase_x_now == split_x) & (phase_y_now == split_y);
-
-  // Quad tiles in the order (x0,y0), (x1,y0), (x0,y1), (x1,y1)
+  // Tile columns and rows of the quad. Corner c holds column c % 2 and row c / 2, in the
+  // order (x0,y0), (x1,y0), (x0,y1), (x1,y1).
   always_comb begin
-    for (int corner = 0; corner < 4; corner++) begin
-      candidate[corner] = {y_index[corner / 2][10:3], x_index[corner % 2][10:3]};
+    for (int index = 0; index < 2; index++) begin
+      tile_x[index] = x_index[index][10:3];
+      tile_y[index] = y_index[index][10:3];
+      for (int copy = 0; copy < 2; copy++) begin
+        key_x[copy][index] = key_tiles[copy][8 * index +: 8];
+        key_y[copy][index] = key_tiles[copy][16 + 8 * index +: 8];
+      end
     end
   end
 
-  // Copy slots that this cycle's write register leaves alone
-  assign copy_kept = ~tag_write_select & {16{~tag_write_clear}};
-
-  // Tag compare. The copy and the write register are compared side by side. The write
-  // register's hit brings its own slot number, so the bypass adds no select to the path
-  // from the compare to the bank address.
+  // Tag compare by halves, the copy and the write register side by side
   always_comb begin
-    for (int corner = 0; corner < 4; corner++) begin
-      write_match[corner] = (tag_write_tile == candidate[corner]);
-      write_hit[corner] = tag_write_valid & write_match[corner];
+    for (int index = 0; index < 2; index++) begin
       for (int slot = 0; slot < TAGS; slot++) begin
-        tile_equal[corner][slot] = copy_kept[slot] & (tag_tile[slot] == candidate[corner]);
-        hit[corner][slot] = tag_valid[slot] & tile_equal[corner][slot];
-        match[corner][slot] = tag_present[slot] & tile_equal[corner][slot];
+        column_equal[index][slot] = (tag_tile[slot][7:0] == key_x[slot / 8][index]);
+        row_equal[index][slot] = (tag_tile[slot][15:8] == key_y[slot / 8][index]);
       end
-      if (tag_write_present && write_match[corner]) begin
-        match[corner] = match[corner] | tag_write_select;
-      end
-      tile_hit[corner] = (|hit[corner]) | write_hit[corner];
+      write_column_equal[index] = (tag_bypass_tile[7:0] == key_x[0][index]);
+      write_row_equal[index] = (tag_bypass_tile[15:8] == key_y[0][index]);
     end
   end
 
-  // Hit slot numbers. A tile sits in one slot at most.
+  // Corner hits
   always_comb begin
     for (int corner = 0; corner < 4; corner++) begin
-      hit_slot[corner] = write_hit[corner] ? tag_write_slot : 4'd0;
-      for (int slot = 0; slot < TAGS; slot++) begin
-        if (hit[corner][slot]) begin
-          hit_slot[corner] = hit_slot[corner] | 4'(slot);
-        end
-      end
+      hit[corner] = copy_valid & column_equal[corner % 2] & row_equal[corner / 2];
+      write_hit[corner] = tag_write_valid & write_column_equal[corner % 2] & write_row_equal[corner / 2];
+      tile_hit[corner] = (|hit[corner]) | write_hit[corner];
     end
   end
 
-  // Index that each bank column and row reads in this phase
+  // Column and row that each bank reads in this phase
   always_comb begin
     for (int parity = 0; parity < 2; parity++) begin
-      if (split_x) begin
+      if (key_split_x) begin
         column_pick[parity] = phase_x_now;
       end else begin
-        column_pick[parity] = (lookup.x0[0] != 1'(parity));
+        column_pick[parity] = (key_x_parity[0] != 1'(parity));
       end
-      if (split_y) begin
+      if (key_split_y) begin
         row_pick[parity] = phase_y_now;
       end else begin
-        row_pick[parity] = (lookup.y0[0] != 1'(parity));
+        row_pick[parity] = (key_y_parity[0] != 1'(parity));
       end
     end
   end
 
-  // Bank addresses of the lookup
+  // Address of each corner. Its slot is an OR of the one-hot hits, since a tile sits in one
+  // slot at most, and the write register's hit brings its own slot number.
+  always_comb begin
+    for (int corner = 0; corner < 4; corner++) begin
+      corner_slot[corner] = write_hit[corner] ? tag_write_slot : 4'd0;
+      for (int slot = 0; slot < TAGS; slot++) begin
+        if (hit[corner][slot]) begin
+          corner_slot[corner] = corner_slot[corner] | 4'(slot);
+        end
+      end
+      corner_address[corner] = {corner_slot[corner], y_index[corner / 2][2:1], x_index[corner % 2][2:1]};
+    end
+  end
+
+  // Address source of each bank, one-hot: the fill write, which has priority, or the corner
+  // that the bank reads in this phase. The selects come from registers and the phase alone,
+  // so the corner addresses pass one AND-OR on their way to the pins.
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      lookup_address[bank] = {
-        hit_slot[2 * 32'(row_pick[bank / 2]) + 32'(column_pick[bank % 2])],
-        y_index[row_pick[bank / 2]][2:1],
-        x_index[column_pick[bank % 2]][2:1]
-      };
+      for (int corner = 0; corner < 4; corner++) begin
+        corner_select[bank][corner] = ~fill_bank[bank] & (row_pick[bank / 2] == 1'(corner / 2))
+          & (column_pick[bank % 2] == 1'(corner % 2));
+      end
     end
   end
 
   // Banks that this phase reads. The texel of index pair (a, b) is read in phase
   // (split_x & a, split_y & b).
   assign column_now[0] = ~phase_x_now;
-  assign column_now[1] = (split_x == phase_x_now);
+  assign column_now[1] = (key_split_x == phase_x_now);
   assign row_now[0] = ~phase_y_now;
-  assign row_now[1] = (split_y == phase_y_now);
+  assign row_now[1] = (key_split_y == phase_y_now);
 
   always_comb begin
     needed_banks = 4'd0;
     for (int corner = 0; corner < 4; corner++) begin
       if (column_now[corner % 2] && row_now[corner / 2]) begin
-        needed_banks[{y_index[corner / 2][0], x_index[corner % 2][0]}] = 1'b1;
+        needed_banks[{key_y_parity[corner / 2], key_x_parity[corner % 2]}] = 1'b1;
       end
     end
   end
 
-  assign fill_banks = fill_write_valid ? (fill_write_ypar ? 4'b1100 : 4'b0011) : 4'b0000;
   assign all_hit = &tile_hit;
-  assign conflict = |(needed_banks & fill_banks);
+  assign conflict = |(needed_banks & fill_bank);
 
-  // Bank pins: the fill write has priority
+  // Bank pins
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      bank_write[bank] = fill_banks[bank];
-      bank_enable[bank] = fill_banks[bank] | (lookup_valid & lookup.pixel);
-      bank_address[bank] = fill_banks[bank] ? fill_write_addr : lookup_address[bank];
+      bank_write[bank] = write_bank[bank];
+      bank_enable[bank] = write_bank[bank] | quad_read;
+      bank_address[bank] = fill_bank[bank] ? fill_write_addr : 8'd0;
+      for (int corner = 0; corner < 4; corner++) begin
+        if (corner_select[bank][corner]) begin
+          bank_address[bank] = bank_address[bank] | corner_address[corner];
+        end
+      end
       bank_write_data[bank] = (bank % 2 == 1) ? fill_write_odd : fill_write_even;
     end
   end
 
-  // First missing tile, and the slots that hold a quad tile, pending ones included
+  // First missing tile in corner order, and the slots that hold a quad tile, pending ones
+  // included. The first miss takes column 1 in corners 1 and 3 and row 1 in corners 2 and 3.
+  assign miss_column = tile_hit[0] & (~tile_hit[1] | (tile_hit[2] & ~tile_hit[3]));
+  assign miss_row = tile_hit[0] & tile_hit[1] & ~(tile_hit[2] & tile_hit[3]);
+
   always_comb begin
-    first_miss_found = 1'b0;
-    first_miss_tile = candidate[0];
-    hit_union = 16'd0;
-    for (int corner = 0; corner < 4; corner++) begin
-      hit_union = hit_union | match[corner];
-      if (!tile_hit[corner] && !first_miss_found) begin
-        first_miss_found = 1'b1;
-        first_miss_tile = candidate[corner];
-      end
+    hit_union = copy_present & (column_equal[0] | column_equal[1]) & (row_equal[0] | row_equal[1]);
+    if (tag_write_present && (|write_column_equal) && (|write_row_equal)) begin
+      hit_union = hit_union | tag_write_select;
     end
   end
 
@@ -405,14 +473,14 @@
     end else begin
       lane_look_valid <= lookup_valid;
       lane_ok <= ~lookup.pixel | (all_hit & ~conflict & last_phase);
-      lane_miss_valid <= lookup_valid & lookup.pixel & ~all_hit;
-      lane_hit_mask <= (lookup_valid & lookup.pixel) ? hit_union : 16'd0;
+      lane_miss_valid <= quad_read & ~all_hit;
+      lane_hit_mask <= quad_read ? hit_union : 16'd0;
     end
   end
 
   always_ff @(posedge clk) begin
     lane_seq <= lookup.seq;
-    lane_miss_tile <= first_miss_tile;
+    lane_miss_tile <= {tile_y[miss_row], tile_x[miss_column]};
   end
 
   // Read description
@@ -431,8 +499,8 @@
     read_fy <= lookup.fy;
     read_x_parity <= {lookup.x1[0], lookup.x0[0]};
     read_y_parity <= {lookup.y1[0], lookup.y0[0]};
-    read_split_x <= split_x;
-    read_split_y <= split_y;
+    read_split_x <= lookup.split_x;
+    read_split_y <= lookup.split_y;
     read_phase_x <= phase_x_now;
     read_phase_y <= phase_y_now;
     read_ok <= all_hit & ~conflict;
