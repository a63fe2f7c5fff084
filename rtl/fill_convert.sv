// Texel conversion on the way into the banks. A kept beat is split into pairs
// of texels (one, two or four pairs by format), each pair is decoded to ARGB8888
// and premultiplied over two register stages, and the pair leaves as one fill
// write of two banks. The last write of a row also reports the row done.

module fill_convert
  import shingle_pg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_timed_n,
  input  config_t      cfg,

  // Beat from read_tracker, held for as many cycles as it has pairs
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_error,
  input  logic [3:0]   beat_slot,
  input  logic [2:0]   beat_row,
  input  logic [1:0]   beat_index,
  input  logic         beat_last,

  // Fill write, to the fill bus
  output logic         fill_valid,
  output logic         fill_ypar,
  output logic [7:0]   fill_addr,
  output logic [31:0]  fill_data_even,
  output logic [31:0]  fill_data_odd,

  // Row completion, to tag_store
  output logic         row_done_valid,
  output logic [3:0]   row_done_slot,

  output logic         convert_idle
);

  // Decode one texel to {a, r, g, b}
  function automatic logic [31:0] decode_texel(input logic [2:0] format, input logic [31:0] raw);
    logic [31:0] texel;
    case (format)
      FORMAT_ARGB8888: begin
        texel = raw;
      end
      FORMAT_RGB565: begin
        texel = {8'hff, raw[15:11], raw[15:13], raw[10:5], raw[10:9], raw[4:0], raw[4:2]};
      end
      FORMAT_ARGB1555: begin
        texel = {{8{raw[15]}}, raw[14:10], raw[14:12], raw[9:5], raw[9:7], raw[4:0], raw[4:2]};
      end
      FORMAT_ARGB4444: begin
        texel = {raw[15:12], raw[15:12], raw[11:8], raw[11:8], raw[7:4], raw[7:4], raw[3:0], raw[3:0]};
      end
      default: begin
        texel = {raw[7:0], 24'hffffff};
      end
    endcase
    return texel;
  endfunction

  // Pairs per beat
  logic [1:0] last_pair;

  always_comb begin
    case (cfg.format)
      FORMAT_ARGB8888: last_pair = 2'd0;
      FORMAT_A8: last_pair = 2'd3;
      default: last_pair = 2'd1;
    endcase
  end

  // Split
  logic       splitting;
  logic [1:0] next_pair;
  logic       split_active;
  logic [1:0] pair;

  assign split_active = beat_valid || splitting;
  assign pair = beat_valid ? 2'd0 : next_pair;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      splitting <= 1'b0;
      next_pair <= 2'd0;
    end else if (split_active && (pair != last_pair)) begin
      splitting <= 1'b1;
      next_pair <= pair + 2'd1;
    end else begin
      splitting <= 1'b0;
      next_pair <= 2'd0;
    end
  end

  // Pair select
  logic [31:0] raw_even;
  logic [31:0] raw_odd;
  logic [1:0]  write_index;

  always_comb begin
    case (cfg.format)
      FORMAT_ARGB8888: begin
        raw_even = beat_data[31:0];
        raw_odd = beat_data[63:32];
        write_index = beat_index;
      end
      FORMAT_A8: begin
        raw_even = {24'd0, beat_data[16*pair +: 8]};
        raw_odd = {24'd0, beat_data[16*pair + 8 +: 8]};
        write_index = pair;
      end
      default: begin
        raw_even = {16'd0, beat_data[32*pair[0] +: 16]};
        raw_odd = {16'd0, beat_data[32*pair[0] + 16 +: 16]};
        write_index = {beat_index[0], pair[0]};
      end
    endcase
  end

  // Decode stage
  logic        decode_valid;
  logic        decode_row_done;
  logic [3:0]  decode_slot;
  logic        decode_ypar;
  logic [7:0]  decode_addr;
  logic [31:0] decode_even;
  logic [31:0] decode_odd;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= split_active;
    end
  end

  // An error response is written as transparent black
  always_ff @(posedge clk) begin
    if (split_active) begin
      decode_row_done <= beat_last && (pair == last_pair);
      decode_slot <= beat_slot;
      decode_ypar <= beat_row[0];
      decode_addr <= {beat_slot, beat_row[2:1], write_index};
      decode_even <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_even);
      decode_odd <= beat_error ? 32'd0 : decode_texel(cfg.format, raw_odd);
    end
  end

  // Multiply stage, c * a + 128
  logic        product_valid;
  logic        product_row_done;
  logic [3:0]  product_slot;
  logic        product_ypar;
  logic [7:0]  product_addr;
  logic [1:0][7:0]       product_alpha;
  logic [1:0][2:0][15:0] product_color;

  logic [1:0][31:0] decoded;

  assign decoded[0] = decode_even;
  assign decoded[1] = decode_odd;

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      product_row_done <= decode_row_done;
      product_slot <= decode_slot;
      product_ypar <= decode_ypar;
      product_addr <= decode_addr;
      for (int t = 0; t < 2; t++) begin
        product_alpha[t] <= decoded[t][31:24];
        for (int c = 0; c < 3; c++) begin
          product_color[t][c] <= ({8'd0, decoded[t][8*c +: 8]} * {8'd0, decoded[t][31:24]}) + 16'd128;
        end
      end
    end
  end

  // Rounding stage, (t + (t >> 8)) >> 8
  logic [1:0][31:0]      premultiplied;
  logic [1:0][2:0][15:0] rounded;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      premultiplied[t][31:24] = product_alpha[t];
      for (int c = 0; c < 3; c++) begin
        rounded[t][c] = product_color[t][c] + {8'd0, product_color[t][c][15:8]};
        premultiplied[t][8*c +: 8] = rounded[t][c][15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_timed_n) begin
      fill_valid <= 1'b0;
      row_done_valid <= 1'b0;
    end else begin
      fill_valid <= product_valid;
      row_done_valid <= product_valid && product_row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      fill_ypar <= product_ypar;
      fill_addr <= product_addr;
      fill_data_even <= premultiplied[0];
      fill_data_odd <= premultiplied[1];
      row_done_slot <= product_slot;
    end
  end

  assign convert_idle = !split_active && !decode_valid && !product_valid && !fill_valid;

  // A new beat never arrives while the previous one is still being split
  assert property (@(posedge clk) (rst_timed_n !== 1'b1) || !beat_valid || !splitting);

endmodule
