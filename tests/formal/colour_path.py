#!/usr/bin/env python3
"""Writes a copy of config_sync.sv with the assertion of the colour check's two-cycle path.

Whenever the error flag takes the colour's comparison (check_colour, with rst_both_n high), the
colour must hold the value it had one cycle before, so that the comparison had two cycles.
--judge STATE moves the colour check to another apply state, to show that the proof can fail.
"""

import argparse
import re
import sys

ASSERTION = """
  // Two-cycle path of the colour check
  // The harness holds both resets for the first 12 cycles, so the check starts at cycle 16.
  logic [31:0] colour_before;
  logic [4:0] formal_cycle = 5'd0;

  always_ff @(posedge clk) begin
    colour_before <= cfg.modulate;
    if (formal_cycle != 5'd16) begin
      formal_cycle <= formal_cycle + 5'd1;
    end
    if (formal_cycle == 5'd16 && check_colour && rst_both_n) begin
      assert (cfg.modulate == colour_before);
    end
  end

"""

CHECK_COLOUR = re.compile(r"assign check_colour = rst_paint_sync_n & \(apply_state == (APPLY_\w+)\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--judge", help="apply state in which the copy judges the colour")
    args = parser.parse_args()

    text = open(args.source).read()
    found = CHECK_COLOUR.findall(text)
    if found != ["APPLY_START"]:
        sys.exit(f"colour_path: expected one colour check in APPLY_START, found {found}")
    if args.judge:
        text = CHECK_COLOUR.sub(f"assign check_colour = rst_paint_sync_n & (apply_state == {args.judge});", text)

    end = text.rindex("endmodule")
    with open(args.output, "w") as output:
        output.write(text[:end] + ASSERTION + text[end:])


if __name__ == "__main__":
    main()
