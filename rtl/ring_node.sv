// Register ring node of the paint generator.
// A message addressed to this node is consumed: a write updates the register file and
// returns WRITE_ACK, a read returns READ_DATA. Every other message passes through
// unchanged. One message is held in the output register at a time, so the input is
// ready only while that register is empty and the node is out of reset.

module ring_node
  import shingle_pg_pkg::*;
#(
  parameter logic [5:0] NODE_ID = 6'h21
) (
  input  logic          ring_clk,
  input  logic          rst_ring_n,
  input  logic          rst_ring_sync_n,

  // Ring input
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [47:0]   ring_in_data,

  // Ring output
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [47:0]   ring_out_data,

  // Register file
  output config_t       registers,
  output logic          apply_pending,
  input  logic          apply_clear,

  // Status copy
  input  logic          status_applied,
  input  logic          status_config_error,
  input  logic          status_read_error,
  input  logic          status_id_error,
  input  logic          status_idle,
  input  logic [31:0]   status_spans,
  input  logic [31:0]   status_pixels,
  input  logic [31:0]   status_fetches,
  input  logic [31:0]   status_replays
);

  // Operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE_ACK = 2'd2;
  localparam logic [1:0] OP_READ_DATA = 2'd3;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TEX_BASE = 8'h04;
  localparam logic [7:0] ADDR_TEX_PITCH = 8'h05;
  localparam logic [7:0] ADDR_TEX_SIZE = 8'h06;
  localparam logic [7:0] ADDR_TEX_MODE = 8'h07;
  localparam logic [7:0] ADDR_XFORM_A = 8'h08;
  localparam logic [7:0] ADDR_XFORM_B = 8'h09;
  localparam logic [7:0] ADDR_XFORM_C = 8'h0a;
  localparam logic [7:0] ADDR_XFORM_D = 8'h0b;
  localparam logic [7:0] ADDR_XFORM_E = 8'h0c;
  localparam logic [7:0] ADDR_XFORM_F = 8'h0d;
  localparam logic [7:0] ADDR_COUNT_SPANS = 8'h10;
  localparam logic [7:0] ADDR_COUNT_PIXELS = 8'h11;
  localparam logic [7:0] ADDR_COUNT_FETCHES = 8'h12;
  localparam logic [7:0] ADDR_COUNT_REPLAYS = 8'h13;

  localparam logic [31:0] NODE_IDENTITY = 32'h5350_4701;

  logic [1:0] in_op;
  logic [5:0] in_node;
  logic [7:0] in_address;
  logic [31:0] in_value;
  logic accept;
  logic consume;
  logic write;
  logic [31:0] read_value;
  logic [47:0] response;

  logic [31:0] tex_base;
  logic [15:0] tex_pitch;
  logic [11:0] tex_width;
  logic [11:0] tex_height;
  logic [2:0] tex_format;
  logic [1:0] tex_wrap_u;
  logic [1:0] tex_wrap_v;
  logic [23:0] xform_a;
  logic [23:0] xform_b;
  logic [31:0] xform_c;
  logic [23:0] xform_d;
  logic [23:0] xform_e;
  logic [31:0] xform_f;

  // Message decode
  assign in_op = ring_in_data[47:46];
  assign in_node = ring_in_data[45:40];
  assign in_address = ring_in_data[39:32];
  assign in_value = ring_in_data[31:0];

  assign accept = ring_in_valid & ring_in_ready;
  assign consume = (in_node == NODE_ID) & ((in_op == OP_WRITE) | (in_op == OP_READ));
  assign write = accept & consume & (in_op == OP_WRITE);

  // Register read
  always_comb begin
    case (in_address)
      ADDR_ID: read_value = NODE_IDENTITY;
      ADDR_CONTROL: read_value = {31'd0, apply_pending};
      ADDR_STATUS: read_value = {26'd0, status_idle, status_id_error, status_read_error, status_config_error, apply_pending, status_applied};
      ADDR_TEX_BASE: read_value = tex_base;
      ADDR_TEX_PITCH: read_value = {16'd0, tex_pitch};
      ADDR_TEX_SIZE: read_value = {4'd0, tex_height, 4'd0, tex_width};
      ADDR_TEX_MODE: read_value = {24'd0, tex_wrap_v, tex_wrap_u, 1'b0, tex_format};
      ADDR_XFORM_A: read_value = {8'd0, xform_a};
      ADDR_XFORM_B: read_value = {8'd0, xform_b};
      ADDR_XFORM_C: read_value = xform_c;
      ADDR_XFORM_D: read_value = {8'd0, xform_d};
      ADDR_XFORM_E: read_value = {8'd0, xform_e};
      ADDR_XFORM_F: read_value = xform_f;
      ADDR_COUNT_SPANS: read_value = status_spans;
      ADDR_COUNT_PIXELS: read_value = status_pixels;
      ADDR_COUNT_FETCHES: read_value = status_fetches;
      ADDR_COUNT_REPLAYS: read_value = status_replays;
      default: read_value = 32'd0;
    endcase
  end

  // Response or pass-through
  always_comb begin
    if (!consume) begin
      response = ring_in_data;
    end else if (in_op == OP_WRITE) begin
      response = {OP_WRITE_ACK, in_node, in_address, in_value};
    end else begin
      response = {OP_READ_DATA, in_node, in_address, read_value};
    end
  end

  // Output register and input ready
  // The input stays closed until the register file has left its clock-timed reset.
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else if (accept) begin
      ring_out_valid <= 1'b1;
      ring_in_ready <= 1'b0;
    end else if (!ring_out_valid || ring_out_ready) begin
      ring_out_valid <= 1'b0;
      ring_in_ready <= rst_ring_sync_n;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_out_data <= response;
    end
  end

  // Register file
  // It feeds the shadow registers, which survive a ring reset, so it takes the
  // clock-timed reset and never changes between clock edges.
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_sync_n) begin
      tex_base <= '0;
      tex_pitch <= '0;
      tex_width <= '0;
      tex_height <= '0;
      tex_format <= '0;
      tex_wrap_u <= '0;
      tex_wrap_v <= '0;
      xform_a <= '0;
      xform_b <= '0;
      xform_c <= '0;
      xform_d <= '0;
      xform_e <= '0;
      xform_f <= '0;
    end else if (write) begin
      case (in_address)
        ADDR_TEX_BASE: tex_base <= in_value;
        ADDR_TEX_PITCH: tex_pitch <= in_value[15:0];
        ADDR_TEX_SIZE: begin
          tex_width <= in_value[11:0];
          tex_height <= in_value[27:16];
        end
        ADDR_TEX_MODE: begin
          tex_format <= in_value[2:0];
          tex_wrap_u <= in_value[5:4];
          tex_wrap_v <= in_value[7:6];
        end
        ADDR_XFORM_A: xform_a <= in_value[23:0];
        ADDR_XFORM_B: xform_b <= in_value[23:0];
        ADDR_XFORM_C: xform_c <= in_value;
        ADDR_XFORM_D: xform_d <= in_value[23:0];
        ADDR_XFORM_E: xform_e <= in_value[23:0];
        ADDR_XFORM_F: xform_f <= in_value;
        default: ;
      endcase
    end
  end

  // Apply request
  // A write of 1 while an apply is pending starts no second one.
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_sync_n) begin
      apply_pending <= 1'b0;
    end else if (apply_clear) begin
      apply_pending <= 1'b0;
    end else if (write && (in_address == ADDR_CONTROL) && in_value[0]) begin
      apply_pending <= 1'b1;
    end
  end

  always_comb begin
    registers.base = tex_base;
    registers.pitch = tex_pitch;
    registers.width = tex_width;
    registers.height = tex_height;
    registers.format = tex_format;
    registers.wrap_u = tex_wrap_u;
    registers.wrap_v = tex_wrap_v;
    registers.a = xform_a;
    registers.b = xform_b;
    registers.c = xform_c;
    registers.d = xform_d;
    registers.e = xform_e;
    registers.f = xform_f;
    registers.error = 1'b0;
  end

endmodule
