// Every lane's lookup against the tags as the tag store broadcasts them

module lookup_harness
  import shingle_pg_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Tag store
  input  logic                   apply_start,
  input  logic                   alloc_valid,
  input  logic [3:0]             alloc_slot,
  input  logic [15:0]            alloc_tile,
  input  logic [3:0]             alloc_rows,
  input  logic                   row_done_valid,
  input  logic [3:0]             row_done_slot,

  // Fill writes
  input  logic                   fill_valid,
  input  logic                   fill_ypar,
  input  logic [7:0]             fill_addr,
  input  logic [31:0]            fill_data_even,
  input  logic [31:0]            fill_data_odd,

  // Quads and fold phases of each lane
  input  logic [LANES-1:0]       quad_valid,
  input  logic [LANES-1:0]       quad_pixel,
  input  logic [LANES-1:0][1:0]  quad_seq,
  input  logic [LANES-1:0][10:0] quad_x0,
  input  logic [LANES-1:0][10:0] quad_x1,
  input  logic [LANES-1:0][10:0] quad_y0,
  input  logic [LANES-1:0][10:0] quad_y1,
  input  logic [LANES-1:0][7:0]  quad_fx,
  input  logic [LANES-1:0][7:0]  quad_fy,
  input  logic [LANES-1:0][1:0]  quad_phase,
  input  logic [LANES-1:0]       quad_last,
  input  logic [LANES-1:0]       dec_replay
);

  // The paint reset is held for the first LANES + 2 cycles, long enough to flush the
  // broadcast register and every bus stage, and then stays released
  localparam int RESET_CYCLES = LANES + 2;

  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    assume (rst_n == (cycle >= 4'(RESET_CYCLES)));
  end

  // Master tags and the broadcast register
  logic [15:0][1:0]  tag_state;
  logic [15:0][15:0] tag_tile;
  logic              broadcast_free;
  logic              tag_pending;
  logic              store_wr_valid;
  logic [3:0]        store_wr_slot;
  logic [15:0]       store_wr_tile;
  logic [1:0]        store_wr_state;
  logic              store_wr_clear;

  tag_store u_store (
    .clk(clk),
    .rst_timed_n(rst_n),
    .scan_en(1'b0),
    .apply_start(apply_start),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tile(alloc_tile),
    .alloc_rows(alloc_rows),
    .row_done_valid(row_done_valid),
    .row_done_slot(row_done_slot),
    .tag_state(tag_state),
    .tag_tile(tag_tile),
    .broadcast_free(broadcast_free),
    .tag_pending(tag_pending),
    .tag_wr_valid(store_wr_valid),
    .tag_wr_slot(store_wr_slot),
    .tag_wr_tile(store_wr_tile),
    .tag_wr_state(store_wr_state),
    .tag_wr_clear(store_wr_clear)
  );

  // Allocations and row completions as the miss queue and fill path make them: nothing in
  // reset, an allocation only with the broadcast free, of a slot that is not PENDING and of at
  // least one row, a completion only of a PENDING slot, and no completion at an apply, which
  // waits for the fill path to drain
  always_comb begin
    if (!rst_n) begin
      assume (!alloc_valid && !row_done_valid && !apply_start);
    end
    if (alloc_valid) begin
      assume (broadcast_free && (tag_state[alloc_slot] != TAG_PENDING) && (alloc_rows != 4'd0));
    end
    if (row_done_valid) begin
      assume (tag_state[row_done_slot] == TAG_PENDING);
    end
    if (apply_start) begin
      assume (!row_done_valid);
    end
  end

  // Fill and tag bus
  logic [LANES-1:0]       lane_fill_valid;
  logic [LANES-1:0]       lane_fill_ypar;
  logic [LANES-1:0][7:0]  lane_fill_addr;
  logic [LANES-1:0][31:0] lane_fill_even;
  logic [LANES-1:0][31:0] lane_fill_odd;
  logic [LANES-1:0]       lane_wr_valid;
  logic [LANES-1:0][3:0]  lane_wr_slot;
  logic [LANES-1:0][15:0] lane_wr_tile;
  logic [LANES-1:0][1:0]  lane_wr_state;
  logic [LANES-1:0]       lane_wr_clear;

  fill_bus #(
    .LANES(LANES)
  ) u_bus (
    .clk(clk),
    .rst_n(rst_n),
    .in_fill_valid(fill_valid),
    .in_fill_ypar(fill_ypar),
    .in_fill_addr(fill_addr),
    .in_fill_data_even(fill_data_even),
    .in_fill_data_odd(fill_data_odd),
    .in_tag_wr_valid(store_wr_valid),
    .in_tag_wr_slot(store_wr_slot),
    .in_tag_wr_tile(store_wr_tile),
    .in_tag_wr_state(store_wr_state),
    .in_tag_wr_clear(store_wr_clear),
    .fill_valid(lane_fill_valid),
    .fill_ypar(lane_fill_ypar),
    .fill_addr(lane_fill_addr),
    .fill_data_even(lane_fill_even),
    .fill_data_odd(lane_fill_odd),
    .tag_wr_valid(lane_wr_valid),
    .tag_wr_slot(lane_wr_slot),
    .tag_wr_tile(lane_wr_tile),
    .tag_wr_state(lane_wr_state),
    .tag_wr_clear(lane_wr_clear)
  );

  // Reference tags. A broadcast write stands in every lane's write register LANES + 1 cycles
  // after it leaves the tag store. The lookup in that cycle sees the write, and the lookups
  // after it see the table that the write left.
  typedef struct packed {
    logic        valid;
    logic        clear;
    logic [3:0]  slot;
    logic [15:0] tile;
    logic [1:0]  state;
  } write_t;

  write_t             broadcast;
  write_t [LANES-1:0] travel;
  write_t             written;
  logic [15:0][15:0]  table_tile;
  logic [15:0][1:0]   table_state;
  logic [15:0][15:0]  seen_tile;
  logic [15:0][1:0]   seen_state;

  assign broadcast = '{valid: store_wr_valid, clear: store_wr_clear, slot: store_wr_slot,
                       tile: store_wr_tile, state: store_wr_state};

  always_ff @(posedge clk) begin
    travel[0] <= broadcast;
    for (int stage = 1; stage < LANES; stage++) begin
      travel[stage] <= travel[stage - 1];
    end
    written <= travel[LANES - 1];
    if (!rst_n) begin
      written.valid <= 1'b0;
      written.clear <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TAGS; slot++) begin
      if (!rst_n) begin
        table_state[slot] <= TAG_INVALID;
      end else begin
        table_state[slot] <= seen_state[slot];
        table_tile[slot] <= seen_tile[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < TAGS; slot++) begin
      seen_tile[slot] = table_tile[slot];
      seen_state[slot] = table_state[slot];
      if (written.valid && (written.slot == 4'(slot))) begin
        seen_tile[slot] = written.tile;
        seen_state[slot] = written.state;
      end else if (written.clear) begin
        seen_state[slot] = TAG_INVALID;
      end
    end
  end

  // Reference fill writes. A fill write stands in every lane's fill register LANES + 1 cycles
  // after it enters the bus, and owns the bank pair of its row's y parity in that cycle.
  typedef struct packed {
    logic       valid;
    logic       ypar;
    logic [7:0] addr;
  } fill_t;

  fill_t [LANES:0] fill_travel;
  logic  [3:0]     fill_owned;

  always_ff @(posedge clk) begin
    fill_travel[0] <= '{valid: rst_n && fill_valid, ypar: fill_ypar, addr: fill_addr};
    for (int stage = 1; stage <= LANES; stage++) begin
      fill_travel[stage] <= fill_travel[stage - 1];
      fill_travel[stage].valid <= rst_n && fill_travel[stage - 1].valid;
    end
  end

  fill_t fill_written;

  assign fill_written = fill_travel[LANES];
  assign fill_owned = fill_written.valid ? (fill_written.ypar ? 4'b1100 : 4'b0011) : 4'b0000;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] candidate [4];
    logic [3:0]  write_hit;
    logic [3:0]  write_slot;
    logic [15:0] copy_hit [4];
    logic [3:0]  tile_hit;
    logic [3:0]  held;
    logic [3:0]  single;
    logic [3:0]  holder [4];
    logic [3:0]  bank_claimed;
    logic [15:0] bank_tile [4];

    tag_lookup u_lookup (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .quad_valid(quad_valid[lane]),
      .quad_pixel(quad_pixel[lane]),
      .quad_seq(quad_seq[lane]),
      .quad_x0(quad_x0[lane]),
      .quad_x1(quad_x1[lane]),
      .quad_y0(quad_y0[lane]),
      .quad_y1(quad_y1[lane]),
      .quad_fx(quad_fx[lane]),
      .quad_fy(quad_fy[lane]),
      .quad_phase(quad_phase[lane]),
      .quad_last(quad_last[lane]),
      .dec_replay(dec_replay[lane]),
      .replay_load(),
      .replay_valid(),
      .replay_pixel(),
      .replay_seq(),
      .replay_x0(),
      .replay_x1(),
      .replay_y0(),
      .replay_y1(),
      .replay_fx(),
      .replay_fy(),
      .replay_phase(),
      .replay_last(),
      .tag_wr_valid(lane_wr_valid[lane]),
      .tag_wr_clear(lane_wr_clear[lane]),
      .tag_wr_slot(lane_wr_slot[lane]),
      .tag_wr_tile(lane_wr_tile[lane]),
      .tag_wr_state(lane_wr_state[lane]),
      .fill_valid(lane_fill_valid[lane]),
      .fill_ypar(lane_fill_ypar[lane]),
      .fill_addr(lane_fill_addr[lane]),
      .fill_data_even(lane_fill_even[lane]),
      .fill_data_odd(lane_fill_odd[lane]),
      .bank_enable(),
      .bank_write(),
      .bank_address(),
      .bank_write_data(),
      .lane_look_valid(),
      .lane_seq(),
      .lane_last(),
      .lane_ok(),
      .lane_hit_mask(),
      .lane_miss_valid(),
      .lane_miss_tile(),
      .read_valid(),
      .read_pixel(),
      .read_seq(),
      .read_fx(),
      .read_fy(),
      .read_x_parity(),
      .read_y_parity(),
      .read_split_x(),
      .read_split_y(),
      .read_phase_x(),
      .read_phase_y(),
      .read_ok()
    );

    // Tiles of the corners (x0,y0), (x1,y0), (x0,y1), (x1,y1)
    assign candidate[0] = {quad_y0[lane][10:3], quad_x0[lane][10:3]};
    assign candidate[1] = {quad_y0[lane][10:3], quad_x1[lane][10:3]};
    assign candidate[2] = {quad_y1[lane][10:3], quad_x0[lane][10:3]};
    assign candidate[3] = {quad_y1[lane][10:3], quad_x1[lane][10:3]};

    // The bus delivers the broadcast LANES cycles late, and the lane's write register and
    // copy hold what the reference does. These claims make the proof inductive. The failing
    // case leaves them out, so that its first failure is one of the lookup's own.
`ifndef LOOKUP_ONLY
    always_comb begin
      if (cycle >= 4'(LANES + 1)) begin
        assert ({lane_wr_valid[lane], lane_wr_clear[lane], lane_wr_slot[lane], lane_wr_tile[lane],
                 lane_wr_state[lane]} == travel[LANES - 1]);
      end
      if (rst_n) begin
        assert (u_lookup.tag_write_clear == written.clear);
        assert (u_lookup.tag_write_slot == written.slot);
        assert (u_lookup.tag_write_tile == written.tile);
        assert (u_lookup.tag_write_present == (written.state != TAG_INVALID));
        assert (u_lookup.tag_write_valid == (written.state == TAG_VALID));
        for (int slot = 0; slot < TAGS; slot++) begin
          assert (u_lookup.tag_write_select[slot] == (written.valid && (written.slot == 4'(slot))));
          assert (u_lookup.tag_valid[slot] == (table_state[slot] == TAG_VALID));
          assert (u_lookup.tag_present[slot] == (table_state[slot] != TAG_INVALID));
          if (table_state[slot] != TAG_INVALID) begin
            assert (u_lookup.tag_tile[slot] == table_tile[slot]);
          end
        end
      end
    end
`endif

    // Compare results inside the lookup
    assign write_hit = u_lookup.write_hit;
    assign write_slot = u_lookup.tag_write_slot;
    assign tile_hit = u_lookup.tile_hit;

    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      logic [15:0] holds;

      assign copy_hit[corner] = u_lookup.hit[corner];

      // A corner hits a slot exactly when the slot holds its tile as VALID, either in the
      // write register of this cycle or in the table that earlier writes left
      for (genvar slot = 0; slot < TAGS; slot++) begin : g_slot
        logic slot_hit;
        logic slot_holds;

        assign slot_hit = copy_hit[corner][slot] | (write_hit[corner] & (write_slot == 4'(slot)));
        assign slot_holds = (seen_state[slot] == TAG_VALID) & (seen_tile[slot] == candidate[corner]);
        assign holds[slot] = slot_holds;

        always_comb begin
          if (rst_n) begin
            slot_check: assert (slot_hit == slot_holds);
          end
        end
      end

      always_comb begin
        if (rst_n) begin
          tile_check: assert (tile_hit[corner] == (|holds));
        end
      end

      // Slot number of the bank address. It is claimed only where one slot holds the tile, as
      // the miss queue's merge keeps it, because the harness allocates tiles freely and may
      // hold one tile twice.
      always_comb begin
        logic twice;

        single[corner] = 1'b0;
        twice = 1'b0;
        holder[corner] = 4'd0;
        for (int slot = 0; slot < TAGS; slot++) begin
          twice = twice | (single[corner] & holds[slot]);
          single[corner] = single[corner] | holds[slot];
          holder[corner] = holder[corner] | (holds[slot] ? 4'(slot) : 4'd0);
        end
        held[corner] = single[corner];
        single[corner] = single[corner] & ~twice;
      end

      always_comb begin
        if (rst_n && single[corner]) begin
          hit_slot_check: assert (u_lookup.hit_slot[corner] == holder[corner]);
        end
      end
    end

    // Fold phase. An axis whose two indices differ but share a parity is read in two phases,
    // index 0 first. The group's phase p is free. A lane that folds both axes reads phase
    // (p & 1, p >> 1), and a lane that folds one axis reads p & 1 on it.
    logic fold_x;
    logic fold_y;
    logic phase_column;
    logic phase_row;
    logic phase_final;
    logic [3:0] bank_needed;

    assign fold_x = (quad_x0[lane][0] == quad_x1[lane][0]) && (quad_x0[lane] != quad_x1[lane]);
    assign fold_y = (quad_y0[lane][0] == quad_y1[lane][0]) && (quad_y0[lane] != quad_y1[lane]);
    assign phase_column = fold_x && quad_phase[lane][0];
    assign phase_row = fold_y && (fold_x ? quad_phase[lane][1] : quad_phase[lane][0]);
    assign phase_final = (phase_column == fold_x) && (phase_row == fold_y);

    // Bank pins. Texel (x, y) is read from bank 2 * (y & 1) + (x & 1) at {slot, y[2:1], x[2:1]}.
    // Each bank reads the texel of its column and row parity that the phase asks for, and a
    // bank that the fill register owns is written at the fill's address instead.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam bit COLUMN = bank % 2;
      localparam bit ROW = bank / 2;

      logic        column_used;
      logic        column_index;
      logic        row_used;
      logic        row_index;
      logic [1:0]  corner;
      logic        read;

      always_comb begin
        if (fold_x) begin
          column_used = (quad_x0[lane][0] == COLUMN);
          column_index = phase_column;
        end else begin
          column_used = (quad_x0[lane][0] == COLUMN) || (quad_x1[lane][0] == COLUMN);
          column_index = (quad_x0[lane][0] != COLUMN);
        end
        if (fold_y) begin
          row_used = (quad_y0[lane][0] == ROW);
          row_index = phase_row;
        end else begin
          row_used = (quad_y0[lane][0] == ROW) || (quad_y1[lane][0] == ROW);
          row_index = (quad_y0[lane][0] != ROW);
        end
      end

      assign corner = {row_index, column_index};
      assign bank_needed[bank] = column_used && row_used;
      assign read = quad_valid[lane] && quad_pixel[lane] && bank_needed[bank] && !fill_owned[bank];
      assign bank_claimed[bank] = read && single[corner];
      assign bank_tile[bank] = candidate[corner];

      always_comb begin
        if (rst_n) begin
          fill_check: assert ((u_lookup.bank_write[bank] == fill_owned[bank])
                              && (!fill_owned[bank] || (u_lookup.bank_enable[bank]
                                  && (u_lookup.bank_address[bank] == fill_written.addr))));
        end
      end

      // Each claim takes the slot from the lookup's own hit_slot, which hit_slot_check ties to
      // the reference, and has its corner as a constant. With the reference's slot and a
      // variable corner, the induction at three lanes ran past its 1,200 s limit.
      for (genvar texel = 0; texel < 4; texel++) begin : g_texel
        logic [10:0] texel_x;
        logic [10:0] texel_y;

        assign texel_x = (texel % 2 == 1) ? quad_x1[lane] : quad_x0[lane];
        assign texel_y = (texel / 2 == 1) ? quad_y1[lane] : quad_y0[lane];

        always_comb begin
          if (rst_n && read && (corner == 2'(texel)) && held[texel]) begin
            bank_check: assert (u_lookup.bank_enable[bank] && (u_lookup.bank_address[bank]
                                == {u_lookup.hit_slot[texel], texel_y[2:1], texel_x[2:1]}));
          end
        end
      end
    end

    // Read description to S10, which places bank {y & 1, x & 1} at each corner by the parities
    // and the phase of the cycle before
    logic       looked;
    logic [1:0] looked_x_parity;
    logic [1:0] looked_y_parity;
    logic [1:0] looked_fold;
    logic [1:0] looked_phase;
    logic [1:0] read_fold;
    logic [1:0] read_phase;

    assign read_fold = {u_lookup.read_split_y, u_lookup.read_split_x};
    assign read_phase = {u_lookup.read_phase_y, u_lookup.read_phase_x};

    always_ff @(posedge clk) begin
      looked <= rst_n && quad_valid[lane];
      looked_x_parity <= {quad_x1[lane][0], quad_x0[lane][0]};
      looked_y_parity <= {quad_y1[lane][0], quad_y0[lane][0]};
      looked_fold <= {fold_y, fold_x};
      looked_phase <= {phase_row, phase_column};
    end

    always_comb begin
      if (rst_n) begin
        select_check: assert ((u_lookup.read_valid == looked)
                              && (!looked
                                  || ((u_lookup.read_x_parity == looked_x_parity)
                                      && (u_lookup.read_y_parity == looked_y_parity)
                                      && (read_fold == looked_fold)
                                      && (read_phase == looked_phase))));
      end
    end

    // Lane report. A pixel lane is ok when all four tiles hit, no bank that this phase reads is
    // written by a fill, and the pass is not the group's last or is the lane's own last phase.
    // The hits are the lookup's own, which tile_check ties to the reference. With the
    // reference's hits the induction at three lanes took 1,156 s of its 1,200 s limit.
    logic looked_last;
    logic looked_ok;

    always_ff @(posedge clk) begin
      looked_last <= quad_last[lane];
      looked_ok <= !quad_pixel[lane]
                   || ((&tile_hit) && !(|(bank_needed & fill_owned)) && (!quad_last[lane] || phase_final));
    end

    always_comb begin
      if (rst_n && looked) begin
        ok_check: assert ((u_lookup.lane_look_valid == 1'b1) && (u_lookup.lane_last == looked_last)
                          && (u_lookup.lane_ok == looked_ok));
      end
    end
  end

  // The case of the review: a VALID tile X replaced by Y in the write register of cycle W,
  // and a lookup of X or Y in cycle W + 1
  logic        replaced;
  logic [3:0]  replaced_slot;
  logic [15:0] replaced_old;
  logic [15:0] replaced_new;

  always_ff @(posedge clk) begin
    replaced <= rst_n && written.valid && (table_state[written.slot] == TAG_VALID)
                && (table_tile[written.slot] != written.tile);
    replaced_slot <= written.slot;
    replaced_old <= table_tile[written.slot];
    replaced_new <= written.tile;
  end

  always_comb begin
    if (rst_n) begin
      cover (replaced && quad_valid[0] && quad_pixel[0] && (g_lane[0].candidate[0] == replaced_old));
      cover (replaced && quad_valid[0] && quad_pixel[0] && (g_lane[0].candidate[0] == replaced_new)
             && (seen_state[replaced_slot] == TAG_VALID));
      cover (replaced && quad_valid[LANES - 1] && quad_pixel[LANES - 1]
             && (g_lane[LANES - 1].candidate[0] == replaced_new));
      cover (replaced && g_lane[0].bank_claimed[0] && (g_lane[0].bank_tile[0] == replaced_new));
      cover (g_lane[0].fold_x && g_lane[0].fold_y && g_lane[0].phase_column && g_lane[0].phase_row
             && (|g_lane[0].bank_claimed));
      cover (quad_valid[0] && quad_pixel[0] && quad_last[0] && g_lane[0].fold_x && g_lane[0].fold_y
             && g_lane[0].phase_final && (&g_lane[0].held) && !(|(g_lane[0].bank_needed & fill_owned)));
    end
  end

endmodule
