// Held value of the applied configuration's error flag in revision shingle_pg_modulate_metal.
// The flag's own value comes in where the final revision feeds it back, and an apply whose colour
// is not premultiplied sets it in APPLY_START, one cycle after the rest of the check. The metal
// change builds this from spare cells and leaves the final revision's own logic as it is.

module premultiplied_check (
  input  logic        error_hold,
  input  logic        rst_both_n,
  input  logic        rst_paint_sync_n,
  input  logic [2:0]  apply_state,
  input  logic [31:0] modulate,
  output logic        error_hold_checked
);

  // State code of APPLY_START in config_sync
  localparam logic [2:0] APPLY_START = 3'd3;

  logic check_colour;

  // The colour registers lie at the east end of the strip and the flag in its west half, so the
  // comparison is built beside the registers and only its result travels, through repeaters.
  (* keep *) logic colour_invalid;

  assign check_colour = rst_paint_sync_n & (apply_state == APPLY_START);

  assign colour_invalid = (modulate[23:16] > modulate[31:24])
                        | (modulate[15:8] > modulate[31:24])
                        | (modulate[7:0] > modulate[31:24]);

  // The flag holds its value in APPLY_START, so the held value is its next state there
  assign error_hold_checked = error_hold | (rst_both_n & check_colour & colour_invalid);

endmodule
