#!/usr/bin/env python3
"""Copies a source folder into a build folder with one mutant applied."""

import argparse
import pathlib
import shutil
import sys

# Each edit is (file, old text, new text). The old text must occur exactly once.
MUTANTS = {
    # coord_unit, lane 0: the S7 pixel bit always taken from the replay history
    15: [
        ("coord_unit.sv",
         "module coord_unit (",
         "module coord_unit #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("coord_unit.sv",
         "      quad_pixel <= grp_pixel;",
         "      quad_pixel <= MUTANT ? replay_pixel : grp_pixel;"),
        ("paint_lane.sv",
         "module paint_lane (",
         "module paint_lane #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("paint_lane.sv",
         "  coord_unit u_coord (",
         "  coord_unit #(.MUTANT(MUTANT)) u_coord ("),
        ("shingle_pg.sv",
         "    paint_lane u_lane (",
         "    paint_lane #(.MUTANT(lane == 0)) u_lane ("),
    ],

    # miss_queue: an entry allocated in the cycle of a new report keeps its old sequence number
    93: [
        ("miss_queue.sv",
         "      if (report_insert[k] && (!entry_current[k] || (alloc_valid && pick_onehot[k]))) begin\n"
         "        entry_seq[k] <= report_seq[k];\n"
         "        entry_tile[k] <= report_tile[k];\n"
         "      end\n",
         "      if (report_insert[k] && (!entry_current[k] || 1'b0)) begin\n"
         "        entry_seq[k] <= report_seq[k];\n"
         "      end\n"
         "      if (report_insert[k] && (!entry_current[k] || (alloc_valid && pick_onehot[k]))) begin\n"
         "        entry_tile[k] <= report_tile[k];\n"
         "      end\n"),
    ],

    # config_sync: the ring's copy of READ_ERROR loaded in every ring_clk cycle
    101: [
        ("config_sync.sv",
         "      status_read_error <= 1'b0;\n",
         ""),
        ("config_sync.sv",
         "      status_read_error <= snapshot_read_error;\n",
         ""),
        ("config_sync.sv",
         "  // Both resets, paint side\n",
         "  always_ff @(posedge ring_clk) begin\n"
         "    if (ring_both_clear) begin\n"
         "      status_read_error <= 1'b0;\n"
         "    end else if (1'b1) begin\n"
         "      status_read_error <= snapshot_read_error;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  // Both resets, paint side\n"),
    ],

    # miss_queue: an entry that is not current marked as picked once another entry is picked.
    # The bench catches this one, so it shows that the proof can fail.
    96: [
        ("miss_queue.sv",
         "      if (entry_current[k] && !pick_valid) begin\n"
         "        pick_valid = 1'b1;\n"
         "        pick_tile = entry_tile[k];\n"
         "        pick_onehot[k] = 1'b1;\n"
         "      end\n",
         "      if (entry_current[k] && pick_valid) begin\n"
         "        pick_onehot[k] = 1'b1;\n"
         "      end\n"
         "      if (entry_current[k] && !pick_valid) begin\n"
         "        pick_valid = 1'b1;\n"
         "        pick_tile = entry_tile[k];\n"
         "      end\n"),
    ],

    # pixel_output, the derivative's lane 0: entry 1's presence bit stuck at 1
    13: [
        ("pixel_output.sv",
         "    logic        stored_pixel;\n",
         "    (* keep *) logic        stored_pixel;\n"),
        ("pixel_output.sv",
         "    assign entry_pixel[i] = stored_pixel;\n",
         "    assign entry_pixel[i] = stored_pixel | 1'(i == 1);\n"),
    ],

    # pixel_output, the derivative's lane 0: the head's presence bit stuck at 1
    94: [
        ("pixel_output.sv",
         "    logic        stored_pixel;\n",
         "    (* keep *) logic        stored_pixel;\n"),
        ("pixel_output.sv",
         "  assign head_pixel = stored ? stored_head_pixel : push_pixel;\n",
         "  assign head_pixel = 1'b1;\n"),
    ],

    # bank_sram, the derivative's lane 0: bank 3's A_MEN stuck at 1
    24: [
        ("bank_sram.sv",
         "module bank_sram (",
         "module bank_sram #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("bank_sram.sv",
         "  assign memory_enable = enable & ~scan_en;\n",
         "  assign memory_enable = MUTANT ? 1'b1 : (enable & ~scan_en);\n"),
        ("paint_lane.sv",
         "    bank_sram u_bank (",
         "    bank_sram #(.MUTANT(bank == 3)) u_bank ("),
    ],

    # Not of the draw. The opposite faults of 13 and 94, and bank 3 enabled for its writes only,
    # which the ports show. The proofs of 13, 94 and 24 must reject them.
    "entry_pixel_low": [
        ("pixel_output.sv",
         "    logic        stored_pixel;\n",
         "    (* keep *) logic        stored_pixel;\n"),
        ("pixel_output.sv",
         "    assign entry_pixel[i] = stored_pixel;\n",
         "    assign entry_pixel[i] = stored_pixel & 1'(i != 1);\n"),
    ],
    "head_pixel_low": [
        ("pixel_output.sv",
         "    logic        stored_pixel;\n",
         "    (* keep *) logic        stored_pixel;\n"),
        ("pixel_output.sv",
         "  assign head_pixel = stored ? stored_head_pixel : push_pixel;\n",
         "  assign head_pixel = 1'b0;\n"),
    ],
    "bank_read_off": [
        ("bank_sram.sv",
         "module bank_sram (",
         "module bank_sram #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("bank_sram.sv",
         "  assign memory_enable = enable & ~scan_en;\n",
         "  assign memory_enable = (MUTANT ? write : enable) & ~scan_en;\n"),
        ("paint_lane.sv",
         "    bank_sram u_bank (",
         "    bank_sram #(.MUTANT(bank == 3)) u_bank ("),
    ],

    # Not of the draw. The walker leaves the first pixel out of every group, and a replayed lookup
    # loses its pixel bit. The proofs of lane 0's pixel bit must reject them.
    "first_pixel_off": [
        ("span_walker.sv",
         "      group_mask[k] = group_valid & (remaining > 12'(k));\n",
         "      group_mask[k] = group_valid & (remaining > 12'(k + 1));\n"),
    ],
    "replay_pixel_low": [
        ("tag_lookup.sv",
         "  assign replay_pixel = history[1].pixel;\n",
         "  assign replay_pixel = 1'b0;\n"),
    ],

    # Not of the draw. The lane's valid and present masks take a tag write one cycle after it
    # stands in the write register, while the tile copy and the bypass keep their timing. The
    # lookup proof must reject it.
    "mask_late": [
        ("tag_lookup.sv",
         "  logic        tag_clk;\n",
         "  logic        tag_clk;\n"
         "  logic [15:0] mask_select;\n"
         "  logic        mask_clear;\n"
         "  logic        mask_present;\n"
         "  logic        mask_valid;\n"),
        ("tag_lookup.sv",
         "  // Tag copy, written from the write register at the end of its cycle\n",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      mask_select <= 16'd0;\n"
         "      mask_clear <= 1'b0;\n"
         "    end else begin\n"
         "      mask_select <= tag_write_select;\n"
         "      mask_clear <= tag_write_clear;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    mask_present <= tag_write_present;\n"
         "    mask_valid <= tag_write_valid;\n"
         "  end\n"
         "\n"
         "  // Tag copy, written from the write register at the end of its cycle\n"),
        ("tag_lookup.sv",
         "    .enable((|tag_write_select) | tag_write_clear),\n",
         "    .enable((|tag_write_select) | tag_write_clear | (|mask_select) | mask_clear),\n"),
        ("tag_lookup.sv",
         "        if (tag_write_select[slot]) begin\n"
         "          tag_present[slot] <= tag_write_present;\n"
         "          tag_valid[slot] <= tag_write_valid;\n"
         "        end else if (tag_write_clear) begin\n",
         "        if (mask_select[slot]) begin\n"
         "          tag_present[slot] <= mask_present;\n"
         "          tag_valid[slot] <= mask_valid;\n"
         "        end else if (mask_clear) begin\n"),
    ],

    # Not of the draw. Faults in the lookup's bank side, which the lookup proof's bank claims
    # must reject. The bank address takes its slot from the copy's hits alone, so a tile that
    # hits through the write register's bypass is read from slot 0 while its hit stays right.
    "address_copy_slot": [
        ("tag_lookup.sv",
         "      hit_slot[corner] = write_hit[corner] ? tag_write_slot : 4'd0;\n",
         "      hit_slot[corner] = 4'd0;\n"),
    ],

    # The bank row of a folded quad follows the low bit of the group's phase, which is the
    # column's phase when both axes fold
    "row_phase_low_bit": [
        ("tag_lookup.sv",
         "        row_pick[parity] = phase_y_now;\n",
         "        row_pick[parity] = lookup.phase[0];\n"),
    ],

    # The fill write takes the bank pair of the other y parity
    "fill_pair_swapped": [
        ("tag_lookup.sv",
         "(fill_write_ypar ? 4'b1100 : 4'b0011)",
         "(fill_write_ypar ? 4'b0011 : 4'b1100)"),
    ],

    # The read description tells S10 the group's column phase, also for a lane that does not
    # fold in x
    "read_phase_group": [
        ("tag_lookup.sv",
         "    read_phase_x <= phase_x_now;\n",
         "    read_phase_x <= lookup.phase[0];\n"),
    ],

    # lane_ok asks for the lane's last phase on every pass, where only the group's last pass
    # needs it
    "ok_without_last": [
        ("tag_lookup.sv",
         "(all_hit & ~conflict & (~lookup.last | last_phase))",
         "(all_hit & ~conflict & last_phase)"),
    ],

    # Not of the draw. S6 takes a seam for an even width too, and sends a corner seam in two
    # phases. The phase proof must reject both.
    "seam_even_size": [
        ("group_broadcast.sv",
         "    seam_u <= (wrap_u == WRAP_REPEAT) & width[0] & (width > 12'd1);\n",
         "    seam_u <= (wrap_u == WRAP_REPEAT) & (width > 12'd1);\n"),
    ],
    "corner_two_phases": [
        ("group_broadcast.sv",
         "assign final_phase = (|(split_u & split_v)) ? 2'd3 :",
         "assign final_phase = (|(split_u & split_v)) ? 2'd1 :"),
    ],

    # Not of the draw. The final revision's allocation registers clocked whenever a tile is
    # picked, where the registers load only on an allocation. The proof must reject it, which
    # shows that it reads each clock gate's enable.
    "allocation_enable": [
        ("miss_queue.sv",
         "    .enable(alloc_valid),\n",
         "    .enable(pick_valid),\n"),
    ],

    # Not of the draw. The faster grade's span_ready falls a cycle late, once the head and the
    # tail will both wait, so a span in the port register can meet a full queue. The span
    # input's proof against the metal revision must reject it.
    "span_ready_late": [
        ("span_input.sv",
         "~((head_valid_next & tail_valid_next) | (head_valid_next & accept))",
         "~(head_valid_next & tail_valid_next)"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=[str(key) for key in MUTANTS])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    arguments = parser.parse_args()

    if arguments.target.exists():
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target)

    key = int(arguments.mutant) if arguments.mutant.isdigit() else arguments.mutant
    for name, old, new in MUTANTS[key]:
        path = arguments.target / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant {arguments.mutant}: {count} matches in {name} for {old.splitlines()[0]!r}")
        path.write_text(text.replace(old, new))


if __name__ == "__main__":
    main()
