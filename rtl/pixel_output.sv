// Output FIFO of one lane (stage S13).
// The FIFO holds DEPTH groups, the pixel output register included, and a filtered group falls
// through to that register when the FIFO is empty. Every lane keeps its own identical copy of the
// control, so that pix_ready, which arrives late from the port, only has to reach local flops.
// Lane 0's copy drives pix_valid and reports the pop to the credit counter.

module pixel_output #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_pixel,
  input  logic [31:0] push_color,
  input  logic        pix_ready,
  output logic        out_valid,
  output logic        out_pixel,
  output logic [31:0] out_color,
  output logic        pix_pop,
  output logic        pixel_popped
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER = $clog2(ENTRIES);

  logic [ENTRIES-1:0]        entry_pixel;
  logic [ENTRIES-1:0][31:0]  entry_color;
  logic [ENTRIES-1:0]        entry_clk;
  logic [POINTER-1:0]        read_pointer;
  logic [POINTER-1:0]        write_pointer;
  logic [POINTER:0]          count;
  logic                      stored;
  logic                      output_free;
  logic                      write_entry;
  logic                      read_entry;
  logic                      head_pixel;
  logic [31:0]               head_color;
  logic                      stored_head_pixel;
  logic [31:0]               stored_head_color;

  assign stored = (count != '0);
  assign pix_pop = out_valid & pix_ready;
  assign pixel_popped = pix_pop & out_pixel;
  assign output_free = ~out_valid | pix_ready;

  // A push is written to the next entry even when it falls through, because that entry is free
  // then, and the gate enables stay independent of pix_ready.
  assign write_entry = push & (stored | ~output_free);
  assign read_entry = output_free & stored;

  // Storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic        stored_pixel;
    logic [31:0] stored_color;

    always_ff @(posedge entry_clk[i]) begin
      stored_pixel <= push_pixel;
      stored_color <= push_color;
    end

    assign entry_pixel[i] = stored_pixel;
    assign entry_color[i] = stored_color;
  end

  // Head entry
  // The select covers only the entries that exist, so a pointer value past the last one reads
  // zero instead of an unknown.
  always_comb begin
    stored_head_pixel = 1'b0;
    stored_head_color = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == POINTER'(i)) begin
        stored_head_pixel = entry_pixel[i];
        stored_head_color = entry_color[i];
      end
    end
  end

  assign head_pixel = stored ? stored_head_pixel : push_pixel;
  assign head_color = stored ? stored_head_color : push_color;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_pixel <= 1'b0;
    end else begin
      if (write_entry) begin
        write_pointer <= (write_pointer == POINTER'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read_entry) begin
        read_pointer <= (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_entry & ~read_entry) begin
        count <= count + 1'b1;
      end else if (read_entry & ~write_entry) begin
        count <= count - 1'b1;
      end
      if (output_free) begin
        out_valid <= stored | push;
        out_pixel <= (stored | push) & head_pixel;
      end
    end
  end

  // Output colour
  always_ff @(posedge clk) begin
    if (output_free & (stored | push)) begin
      out_color <= head_color;
    end
  end

endmodule
