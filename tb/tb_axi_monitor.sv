// AXI read port checks: request rules, stability, ID use and the rows a case may read

module tb_axi_monitor
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        fabric_reset,
  input  logic [63:0] cycle,
  input  logic [2:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [2:0]  axi_rid,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  input  logic        axi_rready
);

  int errors = 0;
  bit trace = 1'b0;

  // Rows each loaded case reads, and how often each was read since its apply
  bit row_needed[longint];
  int read_count[longint];
  int slot_beats[SLOTS];
  int slot_base[SLOTS];
  int slot_pitch[SLOTS];
  int slot_height[SLOTS];
  int current_slot = 0;
  int previous_slot = 0;
  bit transition = 1'b0;

  // Read IDs in flight, as the fabric sees them
  bit outstanding[8];
  int outstanding_count = 0;
  int requests = 0;
  int requests_since_reset = 0;
  int stray_beats = 0;
  int error_beats = 0;
  int reset_edges = 0;
  int since_beat = 1000;
  int ready_misses = 0;

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [2:0] previous_id = '0;
  logic [31:0] previous_address = '0;
  logic [7:0] previous_length = '0;

  initial begin
    for (int id = 0; id < 8; id++) begin
      outstanding[id] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_beats[slot] = 0;
      slot_base[slot] = 0;
      slot_pitch[slot] = 0;
      slot_height[slot] = 0;
    end
  end

  task automatic fail(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH ERROR axi t=%0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  function automatic longint key(input int slot, input logic [31:0] address);
    return (longint'(slot) << 32) | longint'(address);
  endfunction

  // Entries of one slot; collected first, since an array must not shrink under its own foreach
  task automatic forget(ref bit rows[longint], input int slot);
    longint stale[$];
    foreach (rows[entry]) begin
      if ((entry >> 32) == slot) begin
        stale.push_back(entry);
      end
    end
    foreach (stale[index]) begin
      rows.delete(stale[index]);
    end
  endtask

  task automatic load_rows(input int slot, input string path, input int count, input int beats,
                           input int base, input int pitch, input int height);
    logic [39:0] rows[SLOT_ROWS];
    slot_beats[slot] = beats;
    slot_base[slot] = base;
    slot_pitch[slot] = pitch;
    slot_height[slot] = height;
    forget(row_needed, slot);
    if (count > SLOT_ROWS) begin
      fail($sformatf("case has %0d rows, more than the store holds", count));
      count = SLOT_ROWS;
    end
    if (count > 0) begin
      $readmemh(path, rows, 0, count - 1);
    end
    for (int index = 0; index < count; index++) begin
      row_needed[key(slot, rows[index][31:0])] = 1'b1;
      if (int'(rows[index][39:32]) != beats - 1) begin
        fail("row list and format disagree");
      end
    end
  endtask

  // A new configuration: rows of the old one stay allowed until the apply is seen done
  task automatic begin_apply(input int slot);
    previous_slot = current_slot;
    current_slot = slot;
    transition = 1'b1;
    forget_reads(slot);
  endtask

  task automatic forget_reads(input int slot);
    longint stale[$];
    foreach (read_count[entry]) begin
      if ((entry >> 32) == slot) begin
        stale.push_back(entry);
      end
    end
    foreach (stale[index]) begin
      read_count.delete(stale[index]);
    end
  endtask

  task automatic end_apply();
    transition = 1'b0;
  endtask

  // Every row that the case's quads need was read since its apply, and exactly once when asked
  task automatic check_required(input int slot, input string name, input bit exactly_once = 1'b0);
    int missing;
    int repeated;
    missing = 0;
    repeated = 0;
    foreach (row_needed[entry]) begin
      if ((entry >> 32) == slot) begin
        if (!read_count.exists(entry)) begin
          if (missing < 4) begin
            fail($sformatf("%s: row at %h was never read", name, entry[31:0]));
          end
          missing++;
        end else if (exactly_once && read_count[entry] > 1) begin
          if (repeated < 4) begin
            fail($sformatf("%s: row at %h read %0d times with every tile fitting the cache", name, entry[31:0],
                           read_count[entry]));
          end
          repeated++;
        end
      end
    end
    if (missing > 0 || repeated > 0) begin
      fail($sformatf("%s: %0d rows never read, %0d read more than once", name, missing, repeated));
    end
  endtask

  // Every row of one tile read exactly once since the apply or the last forget_reads
  task automatic check_tile_once(input int slot, input string name, input int tile_x, input int tile_y);
    for (int row = 0; row < 8; row++) begin
      int y;
      longint entry;
      y = 8 * tile_y + row;
      entry = key(slot, 32'(slot_base[slot] + y * slot_pitch[slot] + tile_x * 8 * slot_beats[slot]));
      if (y < slot_height[slot] && (!read_count.exists(entry) || read_count[entry] != 1)) begin
        fail($sformatf("%s: row %0d of tile (%0d, %0d) read %0d times, expected once", name, y, tile_x, tile_y,
                       read_count.exists(entry) ? read_count[entry] : 0));
      end
    end
  endtask

  task automatic count_read(input longint entry);
    if (read_count.exists(entry)) begin
      read_count[entry]++;
    end else begin
      read_count[entry] = 1;
    end
  endtask

  // Cycles after an accepted beat in which the fill path may hold RREADY low
  function automatic int busy_cycles();
    case (slot_beats[current_slot])
      1: return 3;
      2: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic check_request();
    int bytes;
    bit allowed;
    bytes = (int'(axi_arlen) + 1) * 8;
    if (axi_arsize !== 3'd3 || axi_arburst !== 2'b01) begin
      fail($sformatf("ARSIZE %0d ARBURST %0d, expected 3 and INCR", axi_arsize, axi_arburst));
    end
    if (axi_arlen != 8'd0 && axi_arlen != 8'd1 && axi_arlen != 8'd3) begin
      fail($sformatf("ARLEN %0d is not a tile row", axi_arlen));
    end
    if ((axi_araddr % bytes) != 0) begin
      fail($sformatf("ARADDR %h not aligned to its %0d-byte burst", axi_araddr, bytes));
    end
    if (int'(axi_araddr[11:0]) + bytes > 4096) begin
      fail($sformatf("burst at %h of %0d bytes crosses 4 KB", axi_araddr, bytes));
    end
    if (outstanding[axi_arid]) begin
      fail($sformatf("ARID %0d reused while its earlier read is outstanding", axi_arid));
    end
    allowed = 1'b0;
    if (row_needed.exists(key(current_slot, axi_araddr)) && int'(axi_arlen) == slot_beats[current_slot] - 1) begin
      allowed = 1'b1;
      count_read(key(current_slot, axi_araddr));
    end
    if (transition && previous_slot != current_slot && row_needed.exists(key(previous_slot, axi_araddr))
        && int'(axi_arlen) == slot_beats[previous_slot] - 1) begin
      allowed = 1'b1;
      count_read(key(previous_slot, axi_araddr));
    end
    if (!allowed) begin
      int offset;
      offset = int'(axi_araddr) - slot_base[current_slot];
      if (slot_pitch[current_slot] > 0 && offset >= 0 && offset / slot_pitch[current_slot] >= slot_height[current_slot]) begin
        fail($sformatf("read at %h is row %0d, at or past the texture height %0d", axi_araddr,
                       offset / slot_pitch[current_slot], slot_height[current_slot]));
      end else begin
        fail($sformatf("read at %h length %0d is no tile row of the applied texture", axi_araddr, axi_arlen));
      end
    end
  endtask

  always @(posedge clk) begin
    if (fabric_reset) begin
      for (int id = 0; id < 8; id++) begin
        outstanding[id] = 1'b0;
      end
      outstanding_count = 0;
      if (!rst_n) begin
        requests_since_reset = 0;
      end
      previous_valid <= 1'b0;
    end else if (checks_on) begin
      if (!rst_n) begin
        reset_edges++;
        requests_since_reset = 0;
      end else begin
        reset_edges = 0;
      end
      if (axi_arvalid !== 1'b0 && axi_arvalid !== 1'b1) begin
        fail("axi_arvalid is unknown");
      end
      if (axi_rready !== 1'b0 && axi_rready !== 1'b1) begin
        fail("axi_rready is unknown");
      end

      // Request held until taken, through a paint reset too, and no new one during the reset
      if (previous_valid && !previous_ready
          && (axi_arvalid !== 1'b1 || axi_arid !== previous_id || axi_araddr !== previous_address
              || axi_arlen !== previous_length)) begin
        fail($sformatf("read request %0d at %h withdrawn or changed before ARREADY", previous_id, previous_address));
      end
      if (reset_edges > 3 && axi_arvalid === 1'b1 && !(previous_valid && !previous_ready)) begin
        fail($sformatf("new read request %0d at %h during a paint reset", axi_arid, axi_araddr));
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (trace) begin
          $display("trace t=%0t cycle %0d AR id %0d address %h length %0d", $realtime, cycle, axi_arid, axi_araddr, axi_arlen);
        end
        check_request();
        outstanding[axi_arid] = 1'b1;
        outstanding_count++;
        requests++;
        if (rst_n) begin
          requests_since_reset++;
        end
      end

      // RREADY is high but for the fill path's busy cycles, and within three cycles of a paint reset
      since_beat++;
      if (axi_rready !== 1'b1 && !transition && !(reset_edges > 0 && reset_edges <= 3)
          && !(reset_edges == 0 && since_beat <= busy_cycles())) begin
        ready_misses++;
        if (ready_misses <= 4) begin
          fail($sformatf("axi_rready low %0d cycles after a beat, the format allows %0d%s", since_beat, busy_cycles(),
                         reset_edges > 0 ? " (paint reset)" : ""));
        end
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        since_beat = 0;
        if (trace) begin
          $display("trace t=%0t cycle %0d R id %0d%s%s", $realtime, cycle, axi_rid, axi_rlast ? " last" : "",
                   outstanding[axi_rid] ? "" : " stray");
        end
        if (!outstanding[axi_rid]) begin
          stray_beats++;
        end else begin
          if (axi_rresp != 2'b00) begin
            error_beats++;
          end
          if (axi_rlast) begin
            outstanding[axi_rid] = 1'b0;
            outstanding_count--;
          end
        end
      end
      previous_valid <= axi_arvalid === 1'b1;
      previous_ready <= axi_arready;
      previous_id <= axi_arid;
      previous_address <= axi_araddr;
      previous_length <= axi_arlen;
    end
  end

endmodule
