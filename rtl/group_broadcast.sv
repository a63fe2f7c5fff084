// Group register at the centre of the strip that feeds every lane (stage S6)

module group_broadcast #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         next_valid,
  input  logic        [LANES-1:0]      next_mask,
  input  logic        [LANES-1:0][23:0] next_u,
  input  logic        [LANES-1:0][23:0] next_v,
  input  logic                         input_busy,
  input  logic                         walker_busy,
  input  logic                         grp_hold,
  output logic                         grp_valid,
  output logic        [LANES-1:0]      grp_mask,
  output logic        [LANES-1:0][23:0] grp_u,
  output logic        [LANES-1:0][23:0] grp_v,
  output logic                         walker_idle
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_mask <= '0;
    end else if (~grp_hold) begin
      grp_valid <= next_valid;
      grp_mask <= next_mask;
    end
  end

  // Coordinates
  always_ff @(posedge clk) begin
    if (~grp_hold & next_valid) begin
      grp_u <= next_u;
      grp_v <= next_v;
    end
  end

  assign walker_idle = ~input_busy & ~walker_busy & ~grp_valid;

endmodule
