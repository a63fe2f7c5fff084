--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -369,6 +369,27 @@
         above.modulate = colour
         cases.append(make_case(name, above, spans, texture=b""))
     named["premultiplied_above"] = cases[1:]
+    if pm.COLOUR_STATUS:
+        cases.extend(build_colour_status_cases(named))
+    return cases
+
+
+def build_colour_status_cases(named):
+    """A refused colour, a refused texture and both, on the texture of modulate_equal_alpha.
+
+    Red one above alpha (0x80818080) is refused by the colour rule alone. A pitch of 32 bytes is
+    too short for 16 ARGB8888 texels, which refuses the texture while 0x80808080 keeps the rule.
+    """
+    equal = named["modulate_equal_alpha"]
+    cases = []
+    for name, colour, pitch in (("status_colour_refused", 0x80818080, equal.config.pitch),
+                                ("status_pitch_refused", 0x80808080, 32),
+                                ("status_both_refused", 0x80818080, 32)):
+        cfg = pm.Config(**vars(equal.config))
+        cfg.modulate = colour
+        cfg.pitch = pitch
+        cases.append(make_case(name, cfg, equal.spans, texture=b""))
+    named["colour_status"] = cases
     return cases
 
 
@@ -426,6 +447,8 @@
         assert not unpremultiplied.config.valid() and not unpremultiplied.evaluate()[0], \
             "modulate_unpremultiplied must be an invalid configuration that paints nothing"
         check_premultiplied_cases(named)
+    if pm.COLOUR_STATUS:
+        check_colour_status_cases(named)
     else:
         assert not all(premultiplied(pixel) for pixel in unpremultiplied.evaluate()[0])
 
@@ -454,6 +477,19 @@
         assert case.config.base == equal.config.base and not case.texture
 
 
+def check_colour_status_cases(named):
+    """CONFIG_ERROR for every refused configuration, COLOUR_ERROR only where the colour is refused."""
+    errors = pm.STATUS_CONFIG_ERROR | pm.STATUS_COLOUR_ERROR
+    expected = {"status_colour_refused": errors, "status_pitch_refused": pm.STATUS_CONFIG_ERROR,
+                "status_both_refused": errors}
+    for case in named["colour_status"]:
+        assert case.config.status_errors() == expected[case.name], case.name
+        assert not case.evaluate()[0] and not case.texture, f"{case.name} must paint nothing"
+    for case in named["premultiplied_above"] + [named["modulate_unpremultiplied"]]:
+        assert case.config.status_errors() == errors, case.name
+    assert named["modulate_equal_alpha"].config.status_errors() == 0
+
+
 def group_tiles(case):
     """Largest number of tiles that one group of three lanes needs."""
     model = pm.PaintModel(case.config, case.memory())
@@ -482,7 +518,7 @@
         padded = case.texture + bytes(-len(case.texture) % 8)
         words = [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]
     error_rows = {beat & ~(config.beats * 8 - 1) for beat in case.error_beats} & rows
-    status = 0 if config.valid() else pm.STATUS_CONFIG_ERROR
+    status = config.status_errors()
     if error_rows:
         status |= pm.STATUS_READ_ERROR
     header = [
--- a/model/paint_model.py
+++ b/model/paint_model.py
@@ -30,11 +30,15 @@
 ID_VALUE = 0x53504701
 ID_VALUE_MODULATE = 0x53504702
 ID_VALUE_MODULATE_METAL = 0x53504703
+ID_VALUE_MODULATE_STATUS = 0x53504706
 IDENTITY_COLOUR = 0xFFFFFFFF
 
 # Revision shingle_pg_modulate_metal takes only a premultiplied colour
 PREMULTIPLIED_ONLY = True
 
+# Revision shingle_pg_modulate_status also reports a refused colour in STATUS.COLOUR_ERROR
+COLOUR_STATUS = True
+
 # Status bits
 STATUS_APPLIED = 1 << 0
 STATUS_APPLY_PENDING = 1 << 1
@@ -42,6 +46,7 @@
 STATUS_READ_ERROR = 1 << 3
 STATUS_ID_ERROR = 1 << 4
 STATUS_IDLE = 1 << 5
+STATUS_COLOUR_ERROR = 1 << 6
 
 # Texel formats
 ARGB8888 = 0
@@ -125,11 +130,22 @@
             return False
         if self.base & 31 or self.pitch & 31:
             return False
-        if PREMULTIPLIED_ONLY and self.modulate is not None and not premultiplied(self.modulate):
+        if self.colour_refused():
             return False
         row_bytes = -(-self.width // TILE) * TILE * self.bpp
         return self.pitch >= row_bytes
 
+    def colour_refused(self):
+        """The colour alone breaks the premultiplied rule, whatever the texture."""
+        return PREMULTIPLIED_ONLY and self.modulate is not None and not premultiplied(self.modulate)
+
+    def status_errors(self):
+        """CONFIG_ERROR and, where the revision has it, COLOUR_ERROR after an apply."""
+        status = 0 if self.valid() else STATUS_CONFIG_ERROR
+        if COLOUR_STATUS and self.colour_refused():
+            status |= STATUS_COLOUR_ERROR
+        return status
+
     def coefficients(self):
         """A to F as signed integers in units of 2^-16."""
         return (signed(self.a, 24), signed(self.b, 24), signed(self.c, 32),
--- a/tb/shingle_pg_tb.sv
+++ b/tb/shingle_pg_tb.sv
@@ -422,13 +422,21 @@
     settle();
     u_ring.read(REG_STATUS, value);
     mask = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_APPLY_PENDING) | (32'h1 << STATUS_CONFIG_ERROR)
-         | (32'h1 << STATUS_READ_ERROR) | (32'h1 << STATUS_IDLE) | (id_error_expected ? 32'h0 : 32'h1 << STATUS_ID_ERROR);
-    expected = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_IDLE) | (header[slot * HEADER_WORDS + HEADER_STATUS] & 32'h0c);
+         | (32'h1 << STATUS_READ_ERROR) | (32'h1 << STATUS_IDLE) | (32'h1 << STATUS_COLOUR_ERROR)
+         | (id_error_expected ? 32'h0 : 32'h1 << STATUS_ID_ERROR);
+    expected = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_IDLE) | (header[slot * HEADER_WORDS + HEADER_STATUS] & 32'h4c);
     if ((value & mask) !== expected) begin
       fail($sformatf("%s: STATUS reads %h, expected %h in bits %h", slot_name[slot], value, expected, mask));
     end
   endtask
 
+  // For STATUS reads where the applied colour is premultiplied
+  task automatic expect_no_colour_error(input string what, input logic [31:0] value);
+    if (value[STATUS_COLOUR_ERROR] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h shows COLOUR_ERROR with a premultiplied colour applied", what, value));
+    end
+  endtask
+
   task automatic start_case(input int slot);
     load_memory(slot);
     program_registers(slot);
@@ -921,12 +929,14 @@
     if (value[STATUS_ID_ERROR] !== 1'b0) begin
       fail($sformatf("STATUS %h: a stray beat during a paint reset set ID_ERROR", value));
     end
+    expect_no_colour_error("after paint resets next to an edge", value);
     apply(1);
     push_all(1);
     wait_done("format_a8 after the resets");
     check_reads(1, "format_a8");
     check_status(1);
     check_counters("format_a8 after resets");
+    colour_reset_sweep(0);
   endtask
 
   // Spans already offered are taken, without waiting for their pixels
@@ -1003,6 +1013,9 @@
         while (!stop) begin
           u_ring.read_lossy(REG_COUNT_PIXELS, value, lost);
           u_ring.read_lossy(REG_STATUS, value, lost);
+          if (!lost) begin
+            expect_no_colour_error("around a ring reset", value);
+          end
         end
       end
       begin
@@ -1043,6 +1056,8 @@
 
     // New configuration after the reset
     run_case(1, "cdc_new");
+    colour_reset_sweep(1);
+    colour_reset_sweep(3);
   endtask
 
   task automatic both_reset(input real paint_start_ns, input real ring_start_ns);
@@ -1073,6 +1088,10 @@
     if (value[STATUS_APPLIED] !== 1'b0) begin
       fail($sformatf("%s: STATUS %h shows a configuration applied", what, value));
     end
+    if (value[STATUS_CONFIG_ERROR] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h shows CONFIG_ERROR", what, value));
+    end
+    expect_no_colour_error(what, value);
     u_ring.read(REG_TEX_BASE, value);
     if (value !== 32'h0) begin
       fail($sformatf("%s: TEX_BASE reads %h", what, value));
@@ -1131,6 +1150,7 @@
             if (value[STATUS_APPLIED] !== 1'b1) begin
               fail($sformatf("%s: STATUS %h during the paint reset, the ring's copy was cleared", what, value));
             end
+            expect_no_colour_error($sformatf("%s, during the paint reset", what), value);
           end
         join
       end
@@ -1141,11 +1161,14 @@
         program_registers(0);
         apply(0);
       end
+      expect_no_colour_error(what, value);
       push_spans(0, 0, 2);
       wait_done(what, 20000);
       check_status(0);
       check_counters(what);
     end
+    colour_reset_sweep(2);
+    colour_reset_sweep(4);
   endtask
 
   // One apply of the new configuration with a reset at offset_ns after the edge that takes the request.
@@ -1211,7 +1234,8 @@
     u_axi.end_apply();
     settle();
     u_ring.read(REG_STATUS, value);
-    if (value[STATUS_APPLIED] !== 1'b1 || value[STATUS_APPLY_PENDING] !== 1'b0 || value[STATUS_CONFIG_ERROR] !== 1'b0) begin
+    if (value[STATUS_APPLIED] !== 1'b1 || value[STATUS_APPLY_PENDING] !== 1'b0 || value[STATUS_CONFIG_ERROR] !== 1'b0
+        || value[STATUS_COLOUR_ERROR] !== 1'b0) begin
       fail($sformatf("%s reset at %0.1f ns: STATUS %h", ring_side ? "ring" : "paint", offset_ns, value));
     end
     u_ring.read(REG_COUNT_SPANS, value);
@@ -1387,6 +1411,7 @@
     if (value[STATUS_ID_ERROR] !== 1'b1 || value[STATUS_READ_ERROR] !== 1'b1) begin
       fail($sformatf("STATUS %h after error responses and a stray beat", value));
     end
+    expect_no_colour_error("after error responses and a stray beat", value);
 
     // Sticky bits clear at the next apply
     apply(0);
@@ -1395,6 +1420,7 @@
     if (value[STATUS_ID_ERROR] !== 1'b0 || value[STATUS_READ_ERROR] !== 1'b0) begin
       fail($sformatf("STATUS %h after an apply", value));
     end
+    expect_no_colour_error("after the apply that clears the sticky errors", value);
 
     // Stray beats among real ones
     id_error_expected = 1'b1;
@@ -1410,6 +1436,7 @@
     if (u_memory.strays_sent > strays + 1 && value[STATUS_ID_ERROR] !== 1'b1) begin
       fail($sformatf("STATUS %h after %0d stray beats", value, u_memory.strays_sent - strays - 1));
     end
+    expect_no_colour_error("after stray beats", value);
     $display("bench: %0d stray beats, %0d error beats", u_memory.strays_sent, u_memory.error_beats_sent);
 
     // One STATUS read shows the paint side at one moment. A stray beat that arrives well before
@@ -1472,6 +1499,9 @@
         fail($sformatf("status order trial %0d: STATUS %h shows READ_ERROR without the earlier ID_ERROR",
                        shift, value));
       end
+      if (!lost) begin
+        expect_no_colour_error($sformatf("status order trial %0d", shift), value);
+      end
     end
     u_memory.errors_first = 1'b0;
     u_memory.ar_limit = 64;
@@ -1656,6 +1686,7 @@
       expect_colour(names[index], colour_of(1 + index));
     end
     run_case(4, "modulate_equal_alpha");
+    run_colour_status();
   endtask
 
   // A new colour, and only the colour, applied between two spans of a stream
@@ -1834,6 +1865,7 @@
     if (value[STATUS_APPLIED] !== 1'b0) begin
       fail($sformatf("STATUS %h after both resets shows a configuration applied", value));
     end
+    expect_no_colour_error("after both resets in mid-span", value);
     repeat (200) @(posedge clk);
     if (u_spans.accepted_count != accepted) begin
       fail("span accepted after both resets before any apply");
@@ -1881,6 +1913,7 @@
     if (value[STATUS_APPLIED] !== 1'b0 || value[STATUS_APPLY_PENDING] !== 1'b0) begin
       fail($sformatf("%s: STATUS %h", what, value));
     end
+    expect_no_colour_error(what, value);
     if (u_spans.accepted_count != accepted) begin
       fail($sformatf("%s: span accepted before any apply", what));
     end
@@ -1962,6 +1995,7 @@
         pending_reads++;
         busy_reads += int'(value[STATUS_IDLE] === 1'b0);
       end
+      expect_no_colour_error($sformatf("%s, during the apply", what), value);
     end
     u_ring.wait_result(index, lost, unused);
     u_axi.end_apply();
@@ -1998,6 +2032,7 @@
     if (value[STATUS_IDLE] !== 1'b1 || value[STATUS_APPLY_PENDING] !== 1'b0) begin
       fail($sformatf("STATUS %h on an empty block, expected IDLE set and no apply pending", value));
     end
+    expect_no_colour_error("modulate_idle warm-up", value);
 
     // The span's groups held in the output FIFO by pix_ready low
     u_pixels.ready_percent = 0;
@@ -2022,6 +2057,7 @@
         if (value[STATUS_IDLE] !== 1'b0) begin
           fail($sformatf("STATUS %h with six pixels waiting in the output FIFO, expected IDLE clear", value));
         end
+        expect_no_colour_error("six pixels waiting", value);
       end
     end
 
@@ -2035,6 +2071,7 @@
     if (value[STATUS_IDLE] !== 1'b0 || value[STATUS_APPLIED] !== 1'b1) begin
       fail($sformatf("STATUS %h after the apply with pixels waiting, expected APPLIED set and IDLE clear", value));
     end
+    expect_no_colour_error("after the apply with pixels waiting", value);
     after_edge();
     if (pix_valid !== 1'b1 || u_pixels.pixels_total != pixels_before) begin
       fail($sformatf("pix_valid %b and %0d pixels taken after the apply, expected the six pixels still waiting",
@@ -2064,6 +2101,166 @@
     check_counters("modulate_idle");
   endtask
 
+  // STATUS.COLOUR_ERROR of revision shingle_pg_modulate_status
+
+  // Every apply sets or clears COLOUR_ERROR by its colour alone and CONFIG_ERROR by the whole
+  // configuration, so each STATUS must read exactly APPLIED, IDLE and the case's error bits
+  task automatic run_colour_status();
+    string names[7] = '{"status_colour_refused", "modulate_equal_alpha", "status_pitch_refused", "status_colour_refused",
+                        "status_pitch_refused", "status_both_refused", "modulate_equal_alpha"};
+    foreach (names[index]) begin
+      logic [31:0] value;
+      logic [31:0] expected;
+      run_case(5, names[index]);
+      expected = (32'h1 << STATUS_APPLIED) | (32'h1 << STATUS_IDLE) | header[5 * HEADER_WORDS + HEADER_STATUS];
+      u_ring.read(REG_STATUS, value);
+      if (value !== expected) begin
+        fail($sformatf("%s, apply %0d of the colour status trial: STATUS reads %h, expected %h", names[index],
+                       index, value, expected));
+      end
+      $display("bench: STATUS %h after the apply of %s (MODULATE %h)", value, names[index], colour_of(5));
+    end
+  endtask
+
+  // APPLIED, CONFIG_ERROR and COLOUR_ERROR all set or all clear, no apply pending
+  task automatic expect_colour_status(input string what, input logic [31:0] value, input bit set);
+    if (value[STATUS_APPLIED] !== set || value[STATUS_APPLY_PENDING] !== 1'b0 || value[STATUS_CONFIG_ERROR] !== set
+        || value[STATUS_COLOUR_ERROR] !== set) begin
+      fail($sformatf("%s: STATUS %h, expected APPLIED, CONFIG_ERROR and COLOUR_ERROR %s", what, value,
+                     set ? "set" : "clear"));
+    end
+  endtask
+
+  // A reset with a refused colour applied, and a STATUS read offered so that the ring takes it in
+  // the first ring cycle after the release: at the first edge after a paint reset, and once
+  // ring_in_ready rises after a ring reset. The kinds are a paint reset alone (0), a ring reset
+  // alone (1), both together (2), a ring reset alone with a paint reset alone from 1 ns after its
+  // release (3), and both with the ring released first and the paint side held 200 ns longer (4).
+  // In 3 and 4 the paint reset holds the next status copy off, so the reads show the ring's own
+  // copy. Only both resets may clear the bits.
+  task automatic colour_reset(input int kind, input string what);
+    int index;
+    bit lost;
+    bit kept;
+    longint start_ps;
+    real release_ns;
+    real limit_ns;
+    logic [31:0] value;
+    kept = kind != 2 && kind != 4;
+    avoid_edges();
+    start_ps = now_ps();
+    if (kind == 0 || !kept) begin
+      rst_n = 1'b0;
+      paint_resets++;
+    end
+    if (kind != 0) begin
+      ring_rst_n = 1'b0;
+    end
+    if (!kept) begin
+      fabric_reset = 1'b1;
+    end
+
+    // The ring keeps its copy while the paint side alone is in reset
+    while (kind == 0 && now_ps() - start_ps < RESET_MINIMUM_PS - 100_000) begin
+      u_ring.read(REG_STATUS, value);
+      expect_colour_status($sformatf("%s, during the reset", what), value, 1'b1);
+    end
+    if (now_ps() - start_ps < RESET_MINIMUM_PS) begin
+      wait_ns(real'(RESET_MINIMUM_PS - (now_ps() - start_ps)) / 1000.0);
+    end
+
+    // Release 1 ns after a ring edge, with a paint reset's read offered from the edge before
+    @(posedge ring_clk);
+    wait_ns(1.0);
+    release_ns = -1.0;
+    fork
+      begin
+        if (kind != 0) begin
+          wait (release_ns >= 0.0);
+        end
+        u_ring.send(u_ring.message(RING_READ, NODE_ID, REG_STATUS, 32'h0), index);
+      end
+      begin
+        @(posedge ring_clk);
+        wait_ns(1.0);
+        avoid_edges();
+        if (kind != 4) begin
+          rst_n = 1'b1;
+        end
+        ring_rst_n = 1'b1;
+        release_ns = $realtime;
+        start_ps = now_ps();
+        if (kind == 3) begin
+          wait_ns(1.0);
+          avoid_edges();
+          start_ps = now_ps();
+          rst_n = 1'b0;
+          paint_resets++;
+        end
+      end
+    join
+    u_ring.wait_result(index, lost, value);
+    limit_ns = kind == 0 ? ring_period_ns + 0.5 : 6.0 * ring_period_ns;
+    if (!u_ring.accepted.exists(index) || u_ring.accept_time[index] > release_ns + limit_ns) begin
+      fail($sformatf("%s: STATUS read offered at the release not taken within %0.1f ns", what, limit_ns));
+    end else if (lost) begin
+      fail($sformatf("%s: STATUS read offered at the release lost", what));
+    end else begin
+      expect_colour_status($sformatf("%s, first cycle after the release", what), value, kept);
+    end
+
+    // The paint side still in reset after the ring's release
+    if (kind >= 3) begin
+      while (now_ps() - start_ps < RESET_MINIMUM_PS - 100_000) begin
+        u_ring.read(REG_STATUS, value);
+        expect_colour_status($sformatf("%s, paint side in reset", what), value, kept);
+      end
+      if (now_ps() - start_ps < RESET_MINIMUM_PS) begin
+        wait_ns(real'(RESET_MINIMUM_PS - (now_ps() - start_ps)) / 1000.0);
+      end
+      avoid_edges();
+      rst_n = 1'b1;
+    end
+    if (!kept) begin
+      repeat (10) @(posedge clk);
+      fabric_reset = 1'b0;
+    end
+
+    // Then the paint side's own bits
+    settle();
+    u_ring.read(REG_STATUS, value);
+    expect_colour_status(what, value, kept);
+  endtask
+
+  // Each trial first restarts the four-phase cycle of the status snapshot with a paint reset,
+  // then starts the reset under test 0.3 to 300 ns later in steps of 0.93 clk cycles, which
+  // covers one cycle of at most about 220 ns. After both resets the refused colour is applied again.
+  task automatic colour_reset_sweep(input int kind);
+    string kinds[5] = '{"paint reset alone", "ring reset alone", "both resets", "ring reset, then paint reset 1 ns later",
+                        "both resets, ring released 200 ns first"};
+    real offset;
+    int trials;
+    load_case(2, "status_colour_refused");
+    start_case(2);
+    check_status(2);
+    offset = 0.3;
+    trials = 0;
+    while (offset < 300.0) begin
+      mid_cycle();
+      paint_reset(reset_ns);
+      wait_ns(offset);
+      colour_reset(kind, $sformatf("%s %0.1f ns after a paint reset", kinds[kind], offset));
+      if (kind == 2 || kind == 4) begin
+        program_registers(2);
+        apply(2);
+        check_status(2);
+      end
+      trials++;
+      offset += clk_period_ns * 0.93;
+    end
+    $display("bench: %0d trials of %s across the status snapshot with COLOUR_ERROR set", trials, kinds[kind]);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] REG_COUNT_FETCHES = 8'h12;
   localparam logic [7:0] REG_COUNT_REPLAYS = 8'h13;
   localparam logic [7:0] REG_UNMAPPED = 8'h3F;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4703;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4706;
   localparam logic [31:0] IDENTITY_COLOUR = 32'hffff_ffff;
 
   // Revision shingle_pg_modulate_metal takes only a premultiplied colour
@@ -51,6 +51,7 @@
   localparam int STATUS_READ_ERROR = 3;
   localparam int STATUS_ID_ERROR = 4;
   localparam int STATUS_IDLE = 5;
+  localparam int STATUS_COLOUR_ERROR = 6;
 
   // Case header words
   localparam int HEADER_WORDS = 20;
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -150,3 +150,28 @@
 again, whose apply must clear CONFIG_ERROR. In this revision the rounding trial of modulate_ramp
 applies premultiplied colours: alpha takes the largest of s, s + 64, s + 128 and s + 192 for s
 from 0 to 63, and blue, green and red the other three in turn, so every pair is still tried once.
+
+Colour status revision
+======================
+
+Revision ``shingle_pg_modulate_status`` reports a refused colour in STATUS.COLOUR_ERROR (bit 6)
+as well as in CONFIG_ERROR, so the generator of its copy sets bit 6 of header word 8 wherever the
+colour's red, green or blue is above its alpha. That changes the headers of
+modulate_unpremultiplied and the three cases above alpha to 0x44. Three more cases take the
+base, transform and spans of modulate_equal_alpha. Each is an invalid configuration, so none
+carries a texture, a pixel or a row.
+
+=====================  ==============================================================  ======
+Case                   Purpose                                                         Word 8
+=====================  ==============================================================  ======
+status_colour_refused  Colour 0x80818080, red one above alpha, on a valid texture.     0x44
+status_pitch_refused   Pitch 32, too short for 16 ARGB8888 texels, with the            0x04
+                       premultiplied colour 0x80808080.
+status_both_refused    Pitch 32 and colour 0x80818080.                                 0x44
+=====================  ==============================================================  ======
+
+The bench applies them after the premultiplied trial in the order status_colour_refused,
+modulate_equal_alpha, status_pitch_refused, status_colour_refused, status_pitch_refused,
+status_both_refused and modulate_equal_alpha, so that each bit is set and cleared by an apply of
+each kind. The reset runs apply status_colour_refused before their sweeps of each reset across
+the status snapshot.
--- a/tests/cases/modulate_blue_above_alpha/case.hex
+++ b/tests/cases/modulate_blue_above_alpha/case.hex
@@ -7,7 +7,7 @@
 00000000
 00098c20
 00000000
-00000004
+00000044
 00098c20
 00000040
 00000010
--- a/tests/cases/modulate_green_above_alpha/case.hex
+++ b/tests/cases/modulate_green_above_alpha/case.hex
@@ -7,7 +7,7 @@
 00000000
 00098c20
 00000000
-00000004
+00000044
 00098c20
 00000040
 00000010
--- a/tests/cases/modulate_red_above_alpha/case.hex
+++ b/tests/cases/modulate_red_above_alpha/case.hex
@@ -7,7 +7,7 @@
 00000000
 00098c20
 00000000
-00000004
+00000044
 00098c20
 00000040
 00000010
--- a/tests/cases/modulate_unpremultiplied/case.hex
+++ b/tests/cases/modulate_unpremultiplied/case.hex
@@ -7,7 +7,7 @@
 00000000
 0008e1a0
 00000000
-00000004
+00000044
 0008e1a0
 00000100
 00000040
--- a/tests/cases/status_both_refused/case.hex
+++ b/tests/cases/status_both_refused/case.hex
@@ -0,0 +1,21 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+00000002
+0000000b
+00000002
+00000000
+00000000
+00000000
+00098c20
+00000000
+00000044
+00098c20
+00000020
+00000010
+00000010
+00000000
+00000001
+00000001
+00000000
+00000000
+00000000
+00000000
--- a/tests/cases/status_both_refused/config.hex
+++ b/tests/cases/status_both_refused/config.hex
@@ -0,0 +1,12 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+0400098c20
+0500000020
+0600100010
+0700000050
+080000d47b
+0900ff70a4
+0a00054ccd
+0b00008f5c
+0c0000d47b
+0d0002b333
+0e80818080
--- a/tests/cases/status_both_refused/errors.hex
+++ b/tests/cases/status_both_refused/errors.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_both_refused/memory.hex
+++ b/tests/cases/status_both_refused/memory.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_both_refused/pixels.hex
+++ b/tests/cases/status_both_refused/pixels.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_both_refused/rows.hex
+++ b/tests/cases/status_both_refused/rows.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_both_refused/spans.hex
+++ b/tests/cases/status_both_refused/spans.hex
@@ -0,0 +1,3 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+000000001e000000
+000000001d00600b
--- a/tests/cases/status_colour_refused/case.hex
+++ b/tests/cases/status_colour_refused/case.hex
@@ -0,0 +1,21 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+00000002
+0000000b
+00000002
+00000000
+00000000
+00000000
+00098c20
+00000000
+00000044
+00098c20
+00000040
+00000010
+00000010
+00000000
+00000001
+00000001
+00000000
+00000000
+00000000
+00000000
--- a/tests/cases/status_colour_refused/config.hex
+++ b/tests/cases/status_colour_refused/config.hex
@@ -0,0 +1,12 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+0400098c20
+0500000040
+0600100010
+0700000050
+080000d47b
+0900ff70a4
+0a00054ccd
+0b00008f5c
+0c0000d47b
+0d0002b333
+0e80818080
--- a/tests/cases/status_colour_refused/errors.hex
+++ b/tests/cases/status_colour_refused/errors.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_colour_refused/memory.hex
+++ b/tests/cases/status_colour_refused/memory.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_colour_refused/pixels.hex
+++ b/tests/cases/status_colour_refused/pixels.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_colour_refused/rows.hex
+++ b/tests/cases/status_colour_refused/rows.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_colour_refused/spans.hex
+++ b/tests/cases/status_colour_refused/spans.hex
@@ -0,0 +1,3 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+000000001e000000
+000000001d00600b
--- a/tests/cases/status_pitch_refused/case.hex
+++ b/tests/cases/status_pitch_refused/case.hex
@@ -0,0 +1,21 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+00000002
+0000000b
+00000002
+00000000
+00000000
+00000000
+00098c20
+00000000
+00000004
+00098c20
+00000020
+00000010
+00000010
+00000000
+00000001
+00000001
+00000000
+00000000
+00000000
+00000000
--- a/tests/cases/status_pitch_refused/config.hex
+++ b/tests/cases/status_pitch_refused/config.hex
@@ -0,0 +1,12 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+0400098c20
+0500000020
+0600100010
+0700000050
+080000d47b
+0900ff70a4
+0a00054ccd
+0b00008f5c
+0c0000d47b
+0d0002b333
+0e80808080
--- a/tests/cases/status_pitch_refused/errors.hex
+++ b/tests/cases/status_pitch_refused/errors.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_pitch_refused/memory.hex
+++ b/tests/cases/status_pitch_refused/memory.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_pitch_refused/pixels.hex
+++ b/tests/cases/status_pitch_refused/pixels.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_pitch_refused/rows.hex
+++ b/tests/cases/status_pitch_refused/rows.hex
@@ -0,0 +1 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
--- a/tests/cases/status_pitch_refused/spans.hex
+++ b/tests/cases/status_pitch_refused/spans.hex
@@ -0,0 +1,3 @@
+// Generated by python3 model/make_cases.py --out tests/cases from the reference model; do not edit
+000000001e000000
+000000001d00600b
