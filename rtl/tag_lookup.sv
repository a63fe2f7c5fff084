// Lane lookup stage (S8). In one cycle the four tiles of the quad are compared with the
// lane's copy of the sixteen tags, with the tag write of this cycle bypassed in, and the
// hit slots select the four bank addresses at the SRAM pins. A fill write owns its two
// banks in its cycle. Folded quads are read in phases. The two groups looked up before the
// current one are kept, so that on a replay decision the S7 register can reload the last
// three groups in their order.

module tag_lookup (
  input  logic        clk,
  input  logic        rst_n,

  // Quad from S7
  input  logic        quad_valid,
  input  logic        quad_pixel,
  input  logic [1:0]  quad_seq,
  input  logic [10:0] quad_x0,
  input  logic [10:0] quad_x1,
  input  logic [10:0] quad_y0,
  input  logic [10:0] quad_y1,
  input  logic [7:0]  quad_fx,
  input  logic [7:0]  quad_fy,
  input  logic [1:0]  quad_phase,
  input  logic        quad_last,

  // Decision and replay
  input  logic        dec_replay,
  output logic        replay_load,
  output logic        replay_valid,
  output logic        replay_pixel,
  output logic [1:0]  replay_seq,
  output logic [10:0] replay_x0,
  output logic [10:0] replay_x1,
  output logic [10:0] replay_y0,
  output logic [10:0] replay_y1,
  output logic [7:0]  replay_fx,
  output logic [7:0]  replay_fy,
  output logic [1:0]  replay_phase,
  output logic        replay_last,

  // Tag broadcast
  input  logic        tag_wr_valid,
  input  logic        tag_wr_clear,
  input  logic [3:0]  tag_wr_slot,
  input  logic [15:0] tag_wr_tile,
  input  logic [1:0]  tag_wr_state,

  // Fill write
  input  logic        fill_valid,
  input  logic        fill_ypar,
  input  logic [7:0]  fill_addr,
  input  logic [31:0] fill_data_even,
  input  logic [31:0] fill_data_odd,

  // Bank pins
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address [4],
  output logic [31:0] bank_write_data [4],

  // Lane report to group control and the miss queue
  output logic        lane_look_valid,
  output logic [1:0]  lane_seq,
  output logic        lane_last,
  output logic        lane_ok,
  output logic [15:0] lane_hit_mask,
  output logic        lane_miss_valid,
  output logic [15:0] lane_miss_tile,

  // Read description to S9
  output logic        read_valid,
  output logic        read_pixel,
  output logic [1:0]  read_seq,
  output logic [7:0]  read_fx,
  output logic [7:0]  read_fy,
  output logic [1:0]  read_x_parity,
  output logic [1:0]  read_y_parity,
  output logic        read_split_x,
  output logic        read_split_y,
  output logic        read_phase_x,
  output logic        read_phase_y,
  output logic        read_ok
);

  import shingle_pg_pkg::*;

  typedef struct packed {
    logic        pixel;
    logic [1:0]  seq;
    logic [10:0] x0;
    logic [10:0] x1;
    logic [10:0] y0;
    logic [10:0] y1;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [1:0]  phase;
    logic        last;
  } entry_t;

  // Tag copy and its write register. The three states are kept as two bits: present
  // (PENDING or VALID), which locks the slot for the oldest group, and valid, which hits.
  logic [15:0] tag_tile [TAGS];
  logic [15:0] tag_present;
  logic [15:0] tag_valid;
  logic [15:0] tag_write_select;
  logic [3:0]  tag_write_slot;
  logic        tag_write_clear;
  logic [15:0] tag_write_tile;
  logic        tag_write_present;
  logic        tag_write_valid;

  // Fill register
  logic        fill_write_valid;
  logic        fill_write_ypar;
  logic [7:0]  fill_write_addr;
  logic [31:0] fill_write_even;
  logic [31:0] fill_write_odd;

  // Replay history
  logic        lookup_valid;
  entry_t      lookup;
  logic        history_valid [2];
  entry_t      history [2];
  logic        replay_second;
  logic        replay_third;

  // Lookup terms
  logic [10:0] x_index [2];
  logic [10:0] y_index [2];
  logic        phase_x_now;
  logic        phase_y_now;
  logic        split_x;
  logic        split_y;
  logic [15:0] candidate [4];
  logic [15:0] copy_kept;
  logic [3:0]  write_match;
  logic [3:0]  write_hit;
  logic [15:0] tile_equal [4];
  logic [15:0] match [4];
  logic [15:0] hit [4];
  logic [3:0]  tile_hit;
  logic [3:0]  hit_slot [4];
  logic [1:0]  column_pick;
  logic [1:0]  row_pick;
  logic [1:0]  column_now;
  logic [1:0]  row_now;
  logic [3:0]  fill_banks;
  logic [3:0]  needed_banks;
  logic        all_hit;
  logic        conflict;
  logic        last_phase;
  logic [7:0]  lookup_address [4];
  logic [15:0] hit_union;
  logic        first_miss_found;
  logic [15:0] first_miss_tile;

  // Tag write register, one stage after the broadcast. The slot is kept decoded so that
  // the bypass select is ready at the start of the lookup cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_select <= 16'd0;
      tag_write_clear <= 1'b0;
    end else begin
      for (int slot = 0; slot < TAGS; slot++) begin
        tag_write_select[slot] <= tag_wr_valid & (tag_wr_slot == 4'(slot));
      end
      tag_write_clear <= tag_wr_clear;
    end
  end

  always_ff @(posedge clk) begin
    tag_write_slot <= tag_wr_slot;
    tag_write_tile <= tag_wr_tile;
    tag_write_present <= (tag_wr_state != TAG_INVALID);
    tag_write_valid <= (tag_wr_state == TAG_VALID);
  end

  // Tag copy, written from the write register at the end of its cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_present <= 16'd0;
      tag_valid <= 16'd0;
    end else begin
      for (int slot = 0; slot < TAGS; slot++) begin
        if (tag_write_select[slot]) begin
          tag_present[slot] <= tag_write_present;
          tag_valid[slot] <= tag_write_valid;
        end else if (tag_write_clear) begin
          tag_present[slot] <= 1'b0;
          tag_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TAGS; slot++) begin
      if (tag_write_select[slot]) begin
        tag_tile[slot] <= tag_write_tile;
      end
    end
  end

  // Fill register, one stage after the fill bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write_valid <= 1'b0;
    end else begin
      fill_write_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_write_ypar <= fill_ypar;
    fill_write_addr <= fill_addr;
    fill_write_even <= fill_data_even;
    fill_write_odd <= fill_data_odd;
  end

  // Lookup input, straight from the S7 register
  assign lookup_valid = quad_valid;
  assign lookup.pixel = quad_pixel;
  assign lookup.seq = quad_seq;
  assign lookup.x0 = quad_x0;
  assign lookup.x1 = quad_x1;
  assign lookup.y0 = quad_y0;
  assign lookup.y1 = quad_y1;
  assign lookup.fx = quad_fx;
  assign lookup.fy = quad_fy;
  assign lookup.phase = quad_phase;
  assign lookup.last = quad_last;

  // The history always holds the lookups of the last two cycles, bubbles included. A
  // replay decision in cycle c+2 reloads S7 with the lookup of cycle c, and the two
  // following cycles reload those of c+1 and c+2, so the history ends up as it was.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      replay_second <= 1'b0;
      replay_third <= 1'b0;
    end else begin
      history_valid[0] <= lookup_valid;
      history_valid[1] <= history_valid[0];
      replay_second <= dec_replay;
      replay_third <= replay_second;
    end
  end

  always_ff @(posedge clk) begin
    history[0] <= lookup;
    history[1] <= history[0];
  end

  assign replay_load = dec_replay | replay_second | replay_third;
  assign replay_valid = history_valid[1];
  assign replay_pixel = history[1].pixel;
  assign replay_seq = history[1].seq;
  assign replay_x0 = history[1].x0;
  assign replay_x1 = history[1].x1;
  assign replay_y0 = history[1].y0;
  assign replay_y1 = history[1].y1;
  assign replay_fx = history[1].fx;
  assign replay_fy = history[1].fy;
  assign replay_phase = history[1].phase;
  assign replay_last = history[1].last;

  assign x_index[0] = lookup.x0;
  assign x_index[1] = lookup.x1;
  assign y_index[0] = lookup.y0;
  assign y_index[1] = lookup.y1;

  // Two different texels of one parity on an axis share a bank
  assign split_x = (lookup.x0[0] == lookup.x1[0]) & (lookup.x0 != lookup.x1);
  assign split_y = (lookup.y0[0] == lookup.y1[0]) & (lookup.y0 != lookup.y1);

  // Fold phase of this lane from the group's phase. The group has two phases when some
  // lane splits one axis and four when some lane splits both. A lane that needs fewer
  // repeats its phases, so that the group's last phase is always the lane's last.
  assign phase_x_now = split_x & lookup.phase[0];
  assign phase_y_now = split_y & (split_x ? lookup.phase[1] : lookup.phase[0]);
  assign last_phase = (phase_x_now == split_x) & (phase_y_now == split_y);

  // Quad tiles in the order (x0,y0), (x1,y0), (x0,y1), (x1,y1)
  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      candidate[corner] = {y_index[corner / 2][10:3], x_index[corner % 2][10:3]};
    end
  end

  // Copy slots that this cycle's write register leaves alone
  assign copy_kept = ~tag_write_select & {16{~tag_write_clear}};

  // Tag compare. The copy and the write register are compared side by side. The write
  // register's hit brings its own slot number, so the bypass adds no select to the path
  // from the compare to the bank address.
  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      write_match[corner] = (tag_write_tile == candidate[corner]);
      write_hit[corner] = tag_write_valid & write_match[corner];
      for (int slot = 0; slot < TAGS; slot++) begin
        tile_equal[corner][slot] = copy_kept[slot] & (tag_tile[slot] == candidate[corner]);
        hit[corner][slot] = tag_valid[slot] & tile_equal[corner][slot];
        match[corner][slot] = tag_present[slot] & tile_equal[corner][slot];
      end
      if (tag_write_present && write_match[corner]) begin
        match[corner] = match[corner] | tag_write_select;
      end
      tile_hit[corner] = (|hit[corner]) | write_hit[corner];
    end
  end

  // Hit slot numbers. A tile sits in one slot at most.
  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      hit_slot[corner] = write_hit[corner] ? tag_write_slot : 4'd0;
      for (int slot = 0; slot < TAGS; slot++) begin
        if (hit[corner][slot]) begin
          hit_slot[corner] = hit_slot[corner] | 4'(slot);
        end
      end
    end
  end

  // Index that each bank column and row reads in this phase
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (split_x) begin
        column_pick[parity] = phase_x_now;
      end else begin
        column_pick[parity] = (lookup.x0[0] != 1'(parity));
      end
      if (split_y) begin
        row_pick[parity] = phase_y_now;
      end else begin
        row_pick[parity] = (lookup.y0[0] != 1'(parity));
      end
    end
  end

  // Bank addresses of the lookup
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_address[bank] = {
        hit_slot[2 * 32'(row_pick[bank / 2]) + 32'(column_pick[bank % 2])],
        y_index[row_pick[bank / 2]][2:1],
        x_index[column_pick[bank % 2]][2:1]
      };
    end
  end

  // Banks that this phase reads. The texel of index pair (a, b) is read in phase
  // (split_x & a, split_y & b).
  assign column_now[0] = ~phase_x_now;
  assign column_now[1] = (split_x == phase_x_now);
  assign row_now[0] = ~phase_y_now;
  assign row_now[1] = (split_y == phase_y_now);

  always_comb begin
    needed_banks = 4'd0;
    for (int corner = 0; corner < 4; corner++) begin
      if (column_now[corner % 2] && row_now[corner / 2]) begin
        needed_banks[{y_index[corner / 2][0], x_index[corner % 2][0]}] = 1'b1;
      end
    end
  end

  assign fill_banks = fill_write_valid ? (fill_write_ypar ? 4'b1100 : 4'b0011) : 4'b0000;
  assign all_hit = &tile_hit;
  assign conflict = |(needed_banks & fill_banks);

  // Bank pins: the fill write has priority
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = fill_banks[bank];
      bank_enable[bank] = fill_banks[bank] | (lookup_valid & lookup.pixel);
      bank_address[bank] = fill_banks[bank] ? fill_write_addr : lookup_address[bank];
      bank_write_data[bank] = (bank % 2 == 1) ? fill_write_odd : fill_write_even;
    end
  end

  // First missing tile, and the slots that hold a quad tile, pending ones included
  always_comb begin
    first_miss_found = 1'b0;
    first_miss_tile = candidate[0];
    hit_union = 16'd0;
    for (int corner = 0; corner < 4; corner++) begin
      hit_union = hit_union | match[corner];
      if (!tile_hit[corner] && !first_miss_found) begin
        first_miss_found = 1'b1;
        first_miss_tile = candidate[corner];
      end
    end
  end

  // Lane report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_look_valid <= 1'b0;
      lane_last <= 1'b0;
      lane_ok <= 1'b0;
      lane_miss_valid <= 1'b0;
      lane_hit_mask <= 16'd0;
    end else begin
      lane_look_valid <= lookup_valid;
      lane_last <= lookup.last;
      lane_ok <= ~lookup.pixel | (all_hit & ~conflict & (~lookup.last | last_phase));
      lane_miss_valid <= lookup_valid & lookup.pixel & ~all_hit;
      lane_hit_mask <= (lookup_valid & lookup.pixel) ? hit_union : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    lane_seq <= lookup.seq;
    lane_miss_tile <= first_miss_tile;
  end

  // Read description
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= lookup.pixel;
    read_seq <= lookup.seq;
    read_fx <= lookup.fx;
    read_fy <= lookup.fy;
    read_x_parity <= {lookup.x1[0], lookup.x0[0]};
    read_y_parity <= {lookup.y1[0], lookup.y0[0]};
    read_split_x <= split_x;
    read_split_y <= split_y;
    read_phase_x <= phase_x_now;
    read_phase_y <= phase_y_now;
    read_ok <= all_hit & ~conflict;
  end

endmodule
