// Shared miss queue. It registers the lanes' miss reports, compares them with
// the master tags in a second register stage, merges them against the master
// tags and its own waiting entries, and allocates one tile a cycle
// for the oldest unconfirmed group into a slot that is neither PENDING nor
// locked by that group. Each allocated tile is then fetched as one AXI INCR
// read per tile row inside the texture height, on a free read ID.

module miss_queue
  import shingle_pg_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_timed_n,
  input  logic                   rst_both,
  input  config_t                cfg,

  // Lane reports
  input  logic [LANES-1:0]       lane_look_valid,
  input  logic [LANES-1:0][1:0]  lane_seq,
  input  logic [LANES-1:0][15:0] lane_hit_mask,
  input  logic [LANES-1:0]       lane_miss_valid,
  input  logic [LANES-1:0][15:0] lane_miss_tile,
  input  logic [1:0]             oldest_seq,
  input  logic                   oldest_valid,

  // Master tags
  input  logic [15:0][1:0]       tag_state,
  input  logic [15:0][15:0]      tag_tile,
  input  logic                   broadcast_free,
  output logic                   alloc_valid,
  output logic [3:0]             alloc_slot,
  output logic [15:0]            alloc_tile,
  output logic [3:0]             alloc_rows,

  // Fill path state
  input  logic [7:0]             id_outstanding,
  input  logic                   tracker_idle,
  input  logic                   convert_idle,
  input  logic                   tag_pending,

  // AXI read address
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [2:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             ar_slot,
  output logic [2:0]             ar_row,
  output logic                   ar_stale,

  output logic                   row_requested,
  output logic                   fill_idle
);

  // Input registers
  logic [LANES-1:0]       input_look;
  logic [LANES-1:0][1:0]  input_seq;
  logic [LANES-1:0][15:0] input_hits;
  logic [LANES-1:0]       input_miss;
  logic [LANES-1:0][15:0] input_tile;
  logic [1:0]             input_current_seq;
  logic                   input_current_valid;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      input_look <= '0;
      input_miss <= '0;
      input_current_valid <= 1'b0;
    end else begin
      input_look <= lane_look_valid;
      input_miss <= lane_miss_valid;
      input_current_valid <= oldest_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_seq <= lane_seq;
    input_hits <= lane_hit_mask;
    input_tile <= lane_miss_tile;
    input_current_seq <= oldest_seq;
  end

  // Compare with the master tags
  // The compare is registered before the victim select and the tag write, which would not fit
  // in its cycle. The one slot that the allocation of this cycle changes is compared with the
  // allocated tile instead, and the next cycle takes that result for it.
  logic [LANES-1:0]       input_oldest;
  logic [LANES-1:0]       input_in_texture;
  logic [LANES-1:0]       input_eligible;
  logic [LANES-1:0][15:0] master_compare;
  logic [LANES-1:0]       allocation_compare;
  logic [15:0]            merged_compare;
  logic                   allocated_compare;
  logic [15:0]            hits_compare;

  always_comb begin
    merged_compare = '0;
    allocated_compare = 1'b0;
    hits_compare = '0;
    for (int k = 0; k < LANES; k++) begin
      input_oldest[k] = input_current_valid && input_look[k] && (input_seq[k] == input_current_seq);
      input_in_texture[k] = ({1'b0, input_tile[k][15:8], 3'd0} < cfg.height) && ({1'b0, input_tile[k][7:0], 3'd0} < cfg.width);
      input_eligible[k] = input_oldest[k] && input_miss[k] && input_in_texture[k];
      for (int s = 0; s < TAGS; s++) begin
        master_compare[k][s] = (tag_state[s] != TAG_INVALID) && (tag_tile[s] == input_tile[k]);
      end
      allocation_compare[k] = (alloc_tile == input_tile[k]);
      if (input_eligible[k]) begin
        merged_compare = merged_compare | master_compare[k];
        allocated_compare = allocated_compare | allocation_compare[k];
      end
      if (input_oldest[k]) begin
        hits_compare = hits_compare | input_hits[k];
      end
    end
  end

  // Compared reports
  logic [LANES-1:0][1:0]  report_seq;
  logic [LANES-1:0][15:0] report_tile;
  logic [LANES-1:0]       report_eligible;
  logic [LANES-1:0][15:0] report_master;
  logic [LANES-1:0]       report_allocated;
  logic [15:0]            report_merged_slots;
  logic                   report_merged_allocated;
  logic [15:0]            report_hits;
  logic [1:0]             current_seq;
  logic                   current_valid;
  logic [15:0]            changed_slots;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      report_eligible <= '0;
      report_hits <= '0;
      current_valid <= 1'b0;
    end else begin
      report_eligible <= input_eligible;
      report_hits <= hits_compare;
      current_valid <= input_current_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_seq <= input_seq;
    report_tile <= input_tile;
    report_master <= master_compare;
    report_allocated <= allocation_compare;
    report_merged_slots <= merged_compare;
    report_merged_allocated <= allocated_compare;
    current_seq <= input_current_seq;
  end

  // Waiting entries, one per lane
  logic [LANES-1:0]       entry_valid;
  logic [LANES-1:0][1:0]  entry_seq;
  logic [LANES-1:0][15:0] entry_tile;

  // Merge against master tags, entries and lower lanes
  logic [LANES-1:0][15:0] master_match;
  logic [LANES-1:0]       report_merged;
  logic [LANES-1:0]       report_insert;
  logic [15:0]            merged_slots;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      report_merged[k] = 1'b0;
      master_match[k] = (report_master[k] & ~changed_slots) | (changed_slots & {16{report_allocated[k]}});
      if (master_match[k] != 16'd0) begin
        report_merged[k] = 1'b1;
      end
      for (int j = 0; j < LANES; j++) begin
        if (entry_valid[j] && (entry_tile[j] == report_tile[k])) begin
          report_merged[k] = 1'b1;
        end
        if ((j < k) && report_eligible[j] && (report_tile[j] == report_tile[k])) begin
          report_merged[k] = 1'b1;
        end
      end
      report_insert[k] = report_eligible[k] && !report_merged[k];
    end
  end

  assign merged_slots = (report_merged_slots & ~changed_slots) | (changed_slots & {16{report_merged_allocated}});

  // Locked slots of the oldest group
  // A slot is locked once the oldest group hit it, reported it as a miss that
  // merged, or had it allocated, until that group leaves. Locking merged and
  // allocated slots too keeps a tile that turned VALID but was not yet hit from
  // being evicted by the same group's next miss.
  logic [15:0] lock_held;
  logic        lock_kept;
  logic [15:0] lock_now;

  always_comb begin
    lock_now = merged_slots | report_hits;
    if (lock_kept) begin
      lock_now = lock_now | lock_held;
    end
  end

  // Entry to allocate, lowest lane first
  logic [LANES-1:0] entry_current;
  logic             pick_valid;
  logic [15:0]      pick_tile;
  logic [LANES-1:0] pick_onehot;

  always_comb begin
    pick_valid = 1'b0;
    pick_tile = entry_tile[0];
    pick_onehot = '0;
    for (int k = 0; k < LANES; k++) begin
      entry_current[k] = entry_valid[k] && current_valid && (entry_seq[k] == current_seq);
      if (entry_current[k] && !pick_valid) begin
        pick_valid = 1'b1;
        pick_tile = entry_tile[k];
        pick_onehot[k] = 1'b1;
      end
    end
  end

  // Victim, an INVALID slot first, else the next free one after the last victim
  logic [15:0] slot_free;
  logic [15:0] slot_empty;
  logic [15:0] slot_pending;
  logic [15:0] slot_after;
  logic [3:0]  round_pointer;
  logic        empty_found;
  logic [3:0]  empty_slot;
  logic        after_found;
  logic [3:0]  after_slot;
  logic        free_found_any;
  logic [3:0]  free_slot;
  logic        victim_found;
  logic [3:0]  victim;

  always_comb begin
    for (int s = 0; s < TAGS; s++) begin
      slot_pending[s] = (tag_state[s] == TAG_PENDING);
      slot_free[s] = !slot_pending[s] && !lock_now[s];
      slot_empty[s] = (tag_state[s] == TAG_INVALID) && !lock_now[s];
      slot_after[s] = slot_free[s] && (4'(s) >= round_pointer);
    end
    empty_found = 1'b0;
    empty_slot = 4'd0;
    after_found = 1'b0;
    after_slot = 4'd0;
    free_found_any = 1'b0;
    free_slot = 4'd0;
    for (int s = TAGS - 1; s >= 0; s--) begin
      if (slot_empty[s]) begin
        empty_found = 1'b1;
        empty_slot = 4'(s);
      end
      if (slot_after[s]) begin
        after_found = 1'b1;
        after_slot = 4'(s);
      end
      if (slot_free[s]) begin
        free_found_any = 1'b1;
        free_slot = 4'(s);
      end
    end
    victim_found = free_found_any;
    if (empty_found) begin
      victim = empty_slot;
    end else if (after_found) begin
      victim = after_slot;
    end else begin
      victim = free_slot;
    end
  end

  // Rows inside the texture height
  logic [11:0] rows_below;
  logic [3:0]  pick_rows;

  assign rows_below = cfg.height - {1'b0, pick_tile[15:8], 3'd0};
  assign pick_rows = (rows_below >= 12'd8) ? 4'd8 : rows_below[3:0];

  // Allocation
  logic        allocation_valid;
  logic [3:0]  allocation_slot;
  logic [7:0]  allocation_column;
  logic [3:0]  allocation_rows;
  logic [18:0] allocation_product;
  logic        allocation_moves;
  logic        allocation_open;

  assign allocation_open = !allocation_valid;
  assign alloc_valid = pick_valid && victim_found && broadcast_free && allocation_open;
  assign alloc_slot = victim;
  assign alloc_tile = pick_tile;
  assign alloc_rows = pick_rows;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      entry_valid <= '0;
      lock_held <= '0;
      lock_kept <= 1'b0;
      changed_slots <= '0;
      round_pointer <= 4'd0;
      allocation_valid <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (!entry_current[k] || (alloc_valid && pick_onehot[k])) begin
          entry_valid[k] <= 1'b0;
        end
        if (report_insert[k] && (!entry_current[k] || (alloc_valid && pick_onehot[k]))) begin
          entry_valid[k] <= 1'b1;
        end
      end
      lock_held <= lock_now;
      if (alloc_valid) begin
        lock_held[victim] <= 1'b1;
      end
      lock_kept <= current_valid && input_current_valid && (current_seq == input_current_seq);
      changed_slots <= alloc_valid ? 16'(1) << victim : '0;
      if (alloc_valid && (tag_state[victim] == TAG_VALID)) begin
        round_pointer <= victim + 4'd1;
      end
      if (alloc_valid) begin
        allocation_valid <= 1'b1;
      end else if (allocation_moves) begin
        allocation_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (report_insert[k] && (!entry_current[k] || (alloc_valid && pick_onehot[k]))) begin
        entry_seq[k] <= report_seq[k];
        entry_tile[k] <= report_tile[k];
      end
    end
    if (alloc_valid) begin
      allocation_slot <= victim;
      allocation_column <= pick_tile[7:0];
      allocation_rows <= pick_rows;
      allocation_product <= pick_tile[15:8] * cfg.pitch[15:5];
    end
  end

  // Row issue
  // The first row's address is base + 8*ty*pitch + tx*8*bpp, and each further
  // row adds the pitch. The product ty*pitch[15:5] was taken at allocation.
  logic [31:0] column_offset;
  logic [31:0] first_address;
  logic [7:0]  burst_length;

  always_comb begin
    case (cfg.format)
      FORMAT_ARGB8888: begin
        column_offset = {19'd0, allocation_column, 5'd0};
        burst_length = 8'd3;
      end
      FORMAT_A8: begin
        column_offset = {21'd0, allocation_column, 3'd0};
        burst_length = 8'd0;
      end
      default: begin
        column_offset = {20'd0, allocation_column, 4'd0};
        burst_length = 8'd1;
      end
    endcase
  end

  assign first_address = cfg.base + {5'd0, allocation_product, 8'd0} + column_offset;

  logic        issue_valid;
  logic [31:0] issue_address;
  logic [3:0]  issue_slot;
  logic [2:0]  issue_row;
  logic [3:0]  issue_rows_left;
  logic        issue_fire;
  logic        issue_open;

  assign issue_open = !issue_valid || (issue_fire && (issue_rows_left == 4'd1));
  assign allocation_moves = allocation_valid && issue_open;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      issue_valid <= 1'b0;
    end else if (allocation_moves) begin
      issue_valid <= 1'b1;
    end else if (issue_fire && (issue_rows_left == 4'd1)) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocation_moves) begin
      issue_address <= first_address;
      issue_slot <= allocation_slot;
      issue_row <= 3'd0;
      issue_rows_left <= allocation_rows;
    end else if (issue_fire) begin
      issue_address <= issue_address + {16'd0, cfg.pitch};
      issue_row <= issue_row + 3'd1;
      issue_rows_left <= issue_rows_left - 4'd1;
    end
  end

  // Free read ID, lowest first
  logic [7:0] id_free;
  logic       free_found;
  logic [2:0] free_id;

  always_comb begin
    free_found = 1'b0;
    free_id = 3'd0;
    for (int i = 0; i < READ_IDS; i++) begin
      id_free[i] = !id_outstanding[i] && !(axi_arvalid && (axi_arid == 3'(i)));
      if (id_free[i] && !free_found) begin
        free_found = 1'b1;
        free_id = 3'(i);
      end
    end
  end

  // AR register
  // It survives a paint reset alone and holds its request until accepted, so
  // that the fabric never sees a request withdrawn. A request held across a
  // paint reset is marked stale, and the tracker drops its beats. The register
  // loads only when empty, so the late axi_arready reaches only the valid flop
  // and the tracker. One row every two cycles still outruns the four fill
  // writes that each row takes.
  logic ar_accepted;
  logic ar_open;

  assign ar_accepted = axi_arvalid && axi_arready;
  assign ar_open = !axi_arvalid;
  assign issue_fire = rst_timed_n && issue_valid && free_found && ar_open;

  always_ff @(posedge clk) begin
    if (rst_both) begin
      axi_arvalid <= 1'b0;
      ar_stale <= 1'b0;
    end else if (issue_fire) begin
      axi_arvalid <= 1'b1;
      ar_stale <= 1'b0;
    end else begin
      if (ar_accepted) begin
        axi_arvalid <= 1'b0;
      end
      if (!rst_timed_n && axi_arvalid) begin
        ar_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      axi_arid <= free_id;
      axi_araddr <= issue_address;
      axi_arlen <= burst_length;
      ar_slot <= issue_slot;
      ar_row <= issue_row;
    end
  end

  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;

  // Status
  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      row_requested <= 1'b0;
      fill_idle <= 1'b0;
    end else begin
      row_requested <= ar_accepted;
      fill_idle <= tracker_idle && convert_idle && !tag_pending && (entry_valid == '0) && !allocation_valid && !issue_valid && !axi_arvalid;
    end
  end

  // Protocol checks
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || !pick_valid || victim_found);
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || !current_valid || ((slot_pending & ~lock_now) == '0));
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || ((input_oldest & input_miss & ~input_in_texture) == '0));

endmodule
