// Per-axis constants of the span walker, computed at every apply.
// For each axis a restoring divider takes one bit a cycle: first the reciprocal
// floor((2^21 - 1) / P), then the integer part of A (or D) modulo P, from which the steps
// (k * A) mod P for k = 1 to LANES follow by one add and conditional subtract each. Clamp
// steps are the plain multiples k * A. The results survive a paint reset alone.

module config_divider #(
  parameter int LANES = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_both,
  input  shingle_pg_pkg::config_t            cfg,
  input  logic                               apply_start,
  output logic                               apply_done,
  output logic        [1:0][20:0]            reciprocal,
  output logic        [1:0][LANES-1:0][27:0] step
);

  import shingle_pg_pkg::*;

  localparam int LAST_MULTIPLE = (LANES > 1) ? LANES - 2 : 0;

  typedef enum logic [1:0] {
    IDLE,
    RECIPROCAL,
    RESIDUE,
    MULTIPLE
  } phase_t;

  phase_t      phase;
  logic [4:0]  counter;
  logic        phase_end;
  logic [1:0]  clamp;
  logic [1:0][12:0] modulus;
  logic [1:0][23:0] coefficient;
  logic [1:0][12:0] remainder;
  logic [1:0][7:0]  dividend;
  logic [1:0][13:0] shifted;
  logic [1:0][14:0] trial;
  logic [1:0][12:0] next_remainder;
  logic [1:0]       quotient_bit;
  logic [1:0][27:0] first_step;
  logic [1:0][28:0] multiple_sum;
  logic [1:0][29:0] multiple_over;
  logic [1:0][27:0] multiple;
  logic [1:0][27:0] previous;

  // Axis settings
  assign clamp[0] = (cfg.wrap_u == WRAP_CLAMP);
  assign clamp[1] = (cfg.wrap_v == WRAP_CLAMP);
  assign modulus[0] = (cfg.wrap_u == WRAP_MIRROR) ? {cfg.width, 1'b0} : {1'b0, cfg.width};
  assign modulus[1] = (cfg.wrap_v == WRAP_MIRROR) ? {cfg.height, 1'b0} : {1'b0, cfg.height};
  assign coefficient[0] = cfg.a;
  assign coefficient[1] = cfg.d;

  // Sequence
  always_comb begin
    case (phase)
      RECIPROCAL: phase_end = (counter == 5'd20);
      RESIDUE: phase_end = (counter == 5'd7);
      MULTIPLE: phase_end = (counter == 5'(LAST_MULTIPLE));
      default: phase_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      counter <= '0;
      apply_done <= 1'b0;
    end else begin
      apply_done <= (phase == MULTIPLE) & phase_end;
      if (apply_start) begin
        phase <= RECIPROCAL;
        counter <= '0;
      end else if (phase_end) begin
        counter <= '0;
        case (phase)
          RECIPROCAL: phase <= RESIDUE;
          RESIDUE: phase <= MULTIPLE;
          default: phase <= IDLE;
        endcase
      end else if (phase != IDLE) begin
        counter <= counter + 5'd1;
      end
    end
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    // Restoring division step, with a dividend of all ones for the reciprocal
    assign shifted[axis] = {remainder[axis], (phase == RECIPROCAL) | dividend[axis][7]};
    assign trial[axis] = {1'b0, shifted[axis]} - {2'b0, modulus[axis]};
    assign quotient_bit[axis] = ~trial[axis][14];
    assign next_remainder[axis] = quotient_bit[axis] ? trial[axis][12:0] : shifted[axis][12:0];

    always_ff @(posedge clk) begin
      if (apply_start | (phase == RECIPROCAL) & phase_end) begin
        remainder[axis] <= '0;
        dividend[axis] <= coefficient[axis][23:16] ^ {8{coefficient[axis][23]}};
      end else if ((phase == RECIPROCAL) | (phase == RESIDUE)) begin
        remainder[axis] <= next_remainder[axis];
        dividend[axis] <= {dividend[axis][6:0], 1'b0};
      end
    end

    // The integer part of a negative coefficient was divided in complement, so its residue
    // is P - 1 - r, and the fraction passes unchanged
    always_comb begin
      if (clamp[axis]) begin
        first_step[axis] = 28'(signed'(coefficient[axis]));
      end else if (coefficient[axis][23]) begin
        first_step[axis] = {12'(modulus[axis] - 13'd1 - next_remainder[axis]), coefficient[axis][15:0]};
      end else begin
        first_step[axis] = {12'(next_remainder[axis]), coefficient[axis][15:0]};
      end
    end

    // Further multiples, step k from step k-1
    always_comb begin
      previous[axis] = step[axis][0];
      for (int k = 1; k < LANES; k++) begin
        if (counter == 5'(k)) begin
          previous[axis] = step[axis][k];
        end
      end
    end

    assign multiple_sum[axis] = 29'(step[axis][0]) + 29'(previous[axis]);
    assign multiple_over[axis] = 30'(multiple_sum[axis]) - 30'({modulus[axis], 16'd0});

    always_comb begin
      if (clamp[axis] | multiple_over[axis][29]) begin
        multiple[axis] = 28'(multiple_sum[axis]);
      end else begin
        multiple[axis] = 28'(multiple_over[axis]);
      end
    end

    // Results
    always_ff @(posedge clk) begin
      if (rst_both) begin
        reciprocal[axis] <= '0;
        step[axis] <= '0;
      end else begin
        if (phase == RECIPROCAL) begin
          reciprocal[axis] <= {reciprocal[axis][19:0], quotient_bit[axis]};
        end
        if ((phase == RESIDUE) & phase_end) begin
          step[axis][0] <= first_step[axis];
        end
        for (int k = 1; k < LANES; k++) begin
          if ((phase == MULTIPLE) & (counter == 5'(k - 1))) begin
            step[axis][k] <= multiple[axis];
          end
        end
      end
    end

  end

endmodule
