#!/usr/bin/env python3
"""Writes a copy of config_sync.sv with the assertion of the colour check's two-cycle path.

Whenever the error flag takes the colour's comparison (check_colour, with rst_both_n high), the
colour must hold the value it had one cycle before, so that the comparison had two cycles.
--judge STATE moves the colour check to another apply state, to show that the proof can fail.
--status adds the same for the refused colour's register of the status revision, and
--load-always lets that register take the comparison in every cycle, which must fail.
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

# The refused colour's register of the status revision takes the comparison only where the flag
# does, and clears in APPLY_CHECK, so its path from the colour has two cycles as well.
STATUS_ASSERTION = """
  // Two-cycle path of the refused colour's register
  logic colour_error_before;
  logic held_before;

  always_ff @(posedge clk) begin
    colour_error_before <= colour_error;
    held_before <= rst_both_n & !check_colour & !check_config;
    if (formal_cycle == 5'd16 && held_before) begin
      assert (colour_error == colour_error_before);
    end
  end

"""

STATUS_LOAD = "    end else if (check_colour && colour_invalid) begin\n      colour_error <= 1'b1;"

CHECK_COLOUR = re.compile(r"assign check_colour = rst_paint_sync_n & \(apply_state == (APPLY_\w+)\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--judge", help="apply state in which the copy judges the colour")
    parser.add_argument("--status", action="store_true", help="also assert on the refused colour's register")
    parser.add_argument("--load-always", action="store_true",
                        help="let the refused colour's register take the comparison in every cycle")
    args = parser.parse_args()

    text = open(args.source).read()
    found = CHECK_COLOUR.findall(text)
    if found != ["APPLY_START"]:
        sys.exit(f"colour_path: expected one colour check in APPLY_START, found {found}")
    if args.judge:
        text = CHECK_COLOUR.sub(f"assign check_colour = rst_paint_sync_n & (apply_state == {args.judge});", text)

    assertions = ASSERTION
    if args.status or args.load_always:
        if text.count(STATUS_LOAD) != 1:
            sys.exit("colour_path: expected one load of colour_error in APPLY_START")
        assertions += STATUS_ASSERTION
    if args.load_always:
        text = text.replace(STATUS_LOAD, "    end else if (colour_invalid) begin\n      colour_error <= 1'b1;")

    end = text.rindex("endmodule")
    with open(args.output, "w") as output:
        output.write(text[:end] + assertions + text[end:])


if __name__ == "__main__":
    main()
