// Lane gather stage (S9 capture and S10). The bank outputs are captured at the SRAM pins
// and routed to the four quad positions by coordinate parity. A group leaves for the
// filter only when the decision of this cycle confirms its sequence number. The decision
// that advances a folded group past one of its phases keeps the texels of that phase in
// the holding registers, so only the oldest group ever writes them.

module quad_gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read description from S8
  input  logic        read_valid,
  input  logic        read_pixel,
  input  logic [1:0]  read_seq,
  input  logic [7:0]  read_fx,
  input  logic [7:0]  read_fy,
  input  logic [1:0]  read_x_parity,
  input  logic [1:0]  read_y_parity,
  input  logic        read_split_x,
  input  logic        read_split_y,
  input  logic        read_phase_x,
  input  logic        read_phase_y,
  input  logic        read_ok,

  // Bank outputs
  input  logic [31:0] bank_read_data [4],

  // Decision
  input  logic        dec_confirm,
  input  logic        dec_advance,
  input  logic [1:0]  dec_seq,

  // Quad to the filter
  output logic        quad_valid,
  output logic        quad_pixel,
  output logic [31:0] quad_t00,
  output logic [31:0] quad_t10,
  output logic [31:0] quad_t01,
  output logic [31:0] quad_t11,
  output logic [7:0]  quad_fx,
  output logic [7:0]  quad_fy
);

  logic        capture_enable;
  logic        capture_clk;
  logic [31:0] captured [4];
  logic        gather_valid;
  logic        gather_pixel;
  logic [1:0]  gather_seq;
  logic [7:0]  gather_fx;
  logic [7:0]  gather_fy;
  logic [1:0]  gather_x_parity;
  logic [1:0]  gather_y_parity;
  logic        gather_split_x;
  logic        gather_split_y;
  logic        gather_phase_x;
  logic        gather_phase_y;
  logic        gather_ok;
  logic        last_phase;
  logic [31:0] corner_data [4];
  logic [1:0]  column_now;
  logic [1:0]  row_now;
  logic [2:0]  read_now;
  logic        judged;
  logic        confirm;
  logic        advance;
  logic [31:0] hold00;
  logic [31:0] hold10;
  logic [31:0] hold01;

  // Bank capture at the SRAM pins, clocked only after a read
  assign capture_enable = read_valid & read_pixel;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      captured[bank] <= bank_read_data[bank];
    end
  end

  // Read description, one stage behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_pixel <= read_pixel;
    gather_seq <= read_seq;
    gather_fx <= read_fx;
    gather_fy <= read_fy;
    gather_x_parity <= read_x_parity;
    gather_y_parity <= read_y_parity;
    gather_split_x <= read_split_x;
    gather_split_y <= read_split_y;
    gather_phase_x <= read_phase_x;
    gather_phase_y <= read_phase_y;
    gather_ok <= read_ok;
  end

  // Banks to quad corners, corner order (x0,y0), (x1,y0), (x0,y1), (x1,y1)
  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      corner_data[corner] = captured[{gather_y_parity[corner / 2], gather_x_parity[corner % 2]}];
    end
  end

  // Corners whose texel this phase read, as in the lookup
  assign column_now[0] = ~gather_phase_x;
  assign column_now[1] = (gather_split_x == gather_phase_x);
  assign row_now[0] = ~gather_phase_y;
  assign row_now[1] = (gather_split_y == gather_phase_y);

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      read_now[corner] = column_now[corner % 2] & row_now[corner / 2];
    end
  end

  assign last_phase = (gather_phase_x == gather_split_x) & (gather_phase_y == gather_split_y);

  // Kill and keep by sequence number
  assign judged = gather_valid & (dec_seq == gather_seq);
  assign confirm = judged & dec_confirm;
  assign advance = judged & dec_advance & gather_pixel & gather_ok & ~last_phase;

  // Holding registers, written only for a phase that the oldest group really read
  always_ff @(posedge clk) begin
    if (advance && read_now[0]) begin
      hold00 <= corner_data[0];
    end
    if (advance && read_now[1]) begin
      hold10 <= corner_data[1];
    end
    if (advance && read_now[2]) begin
      hold01 <= corner_data[2];
    end
  end

  // Quad register, valid only for a confirmed group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= confirm;
    end
  end

  always_ff @(posedge clk) begin
    quad_pixel <= gather_pixel;
    quad_t00 <= (gather_split_x | gather_split_y) ? hold00 : corner_data[0];
    quad_t10 <= gather_split_y ? hold10 : corner_data[1];
    quad_t01 <= gather_split_x ? hold01 : corner_data[2];
    quad_t11 <= corner_data[3];
    quad_fx <= gather_fx;
    quad_fy <= gather_fy;
  end

endmodule
