// Start coordinate of one axis reduced modulo P (stages S3 and S4).
// For wrap and mirror we complement a negative start, multiply its integer part by the
// reciprocal floor((2^21 - 1) / P) for a quotient that is exact or one low, and subtract the
// quotient times P in the low 14 bits only. One conditional subtract of P and the undoing of
// the complement follow at the output. Clamp passes the exact start on.

module walker_reduce (
  input  logic               clk,
  input  logic               load_quotient,
  input  logic               load_remainder,
  input  logic               clamp,
  input  logic signed [37:0] start,
  input  logic        [20:0] reciprocal,
  input  logic        [12:0] modulus,
  output logic signed [37:0] reduced
);

  logic        [36:0] magnitude;
  logic        [41:0] estimate;
  logic        [13:0] quotient;
  logic signed [37:0] quotient_start;
  logic        [13:0] remainder_low;
  logic        [13:0] product_low;
  logic        [13:0] remainder_estimate;
  logic        [13:0] remainder;
  logic signed [37:0] remainder_start;
  logic               negative;
  logic        [13:0] over;
  logic        [13:0] corrected;
  logic        [13:0] residue;

  // S3 quotient estimate
  assign magnitude = start[36:0] ^ {37{start[37]}};
  assign estimate = magnitude[36:16] * reciprocal;

  always_ff @(posedge clk) begin
    if (load_quotient) begin
      quotient <= estimate[34:21];
      quotient_start <= start;
    end
  end

  // S4 remainder estimate, in [0, 2P)
  assign remainder_low = quotient_start[29:16] ^ {14{quotient_start[37]}};
  assign product_low = 14'(quotient * modulus);
  assign remainder_estimate = remainder_low - product_low;

  always_ff @(posedge clk) begin
    if (load_remainder) begin
      remainder <= remainder_estimate;
      remainder_start <= quotient_start;
    end
  end

  // Correction and sign
  assign negative = remainder_start[37];
  assign over = remainder - {1'b0, modulus};
  assign corrected = (remainder >= {1'b0, modulus}) ? over : remainder;
  assign residue = {1'b0, modulus} - 14'd1 - corrected;

  always_comb begin
    if (clamp) begin
      reduced = remainder_start;
    end else if (negative) begin
      reduced = {8'd0, residue, remainder_start[15:0]};
    end else begin
      reduced = {8'd0, corrected, remainder_start[15:0]};
    end
  end

endmodule
