// No control output is unknown after both resets of the minimum length

`ifndef SHINGLE_PG_LANES
`define SHINGLE_PG_LANES 3
`endif

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE_ID = 6'h21;
  localparam realtime CLK_HALF = 3.1565ns;
  localparam realtime RING_HALF = 10ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam int IDLE_CYCLES = 300;
  localparam int SPAN_LENGTH = 7;
  localparam int LANES = `SHINGLE_PG_LANES;
  localparam int CONTROLS = 6 + LANES;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         span_valid = 1'b0;
  logic         span_ready;
  logic [63:0]  span_data = '0;
  logic         pix_valid;
  logic [LANES-1:0]    pix_mask;
  logic [32*LANES-1:0] pix_data;
  logic [2:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic [2:0]   axi_rid = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [CONTROLS-1:0] controls;
  bit           checking = 1'b0;
  bit           no_reset;
  int           errors = 0;
  int           pixels = 0;
  int           reads = 0;
  realtime      known_since [CONTROLS];
  logic [10:0]  pending_reads [$];
  int           beat = 0;
  bit           beat_taken = 1'b0;
  logic [31:0]  status;
  logic [31:0]  identity;

  string names [CONTROLS];

  shingle_pg dut (
    .clk(clk),
    .rst_n(rst_n),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .pix_valid(pix_valid),
    .pix_ready(1'b1),
    .pix_mask(pix_mask),
    .pix_data(pix_data),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_rid(axi_rid),
    .axi_rdata(64'hff80_4020_ff80_4020),
    .axi_rresp(2'd0),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  // Clocks from X, asynchronous to each other
  initial begin
    #1ns;
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #2.7ns;
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Control outputs
  initial begin
    names[0] = "span_ready";
    names[1] = "pix_valid";
    for (int lane = 0; lane < LANES; lane++) begin
      names[2 + lane] = $sformatf("pix_mask[%0d]", lane);
    end
    names[2 + LANES] = "axi_arvalid";
    names[3 + LANES] = "axi_rready";
    names[4 + LANES] = "ring_in_ready";
    names[5 + LANES] = "ring_out_valid";
  end

  assign controls = {ring_out_valid, ring_in_ready, axi_rready, axi_arvalid, pix_mask, pix_valid, span_ready};

  always @(controls or checking) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        known_since[index] = -1.0;
        if (checking && errors++ < 10) begin
          $error("%s is %b at %t", names[index], controls[index], $realtime);
        end
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
  end

  // Data outputs while their valid is high
  always @(posedge clk) begin
    if (checking && axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen}) && errors++ < 10) begin
      $error("read address unknown at %t", $realtime);
    end
    if (pix_valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pix_mask[lane] === 1'b1) begin
          pixels++;
          if ($isunknown(pix_data[32*lane +: 32]) && errors++ < 10) begin
            $error("pixel of lane %0d unknown at %t", lane, $realtime);
          end
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && $isunknown(ring_out_data) && errors++ < 10) begin
      $error("ring message unknown at %t", $realtime);
    end
  end

  // Memory that answers every row with one texel value
  always @(posedge clk) begin
    if (axi_arvalid === 1'b1) begin
      pending_reads.push_back({axi_arid, axi_arlen});
      reads++;
    end
    beat_taken = axi_rvalid && axi_rready === 1'b1;
  end

  always @(negedge clk) begin
    if (beat_taken) begin
      beat_taken = 1'b0;
      beat++;
      if (beat > int'(pending_reads[0][7:0])) begin
        void'(pending_reads.pop_front());
        beat = 0;
      end
    end
    axi_rvalid = pending_reads.size() > 0;
    if (axi_rvalid) begin
      axi_rid = pending_reads[0][10:8];
      axi_rlast = beat == int'(pending_reads[0][7:0]);
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, NODE_ID, address, data};
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // A read's response comes back on the ring output, which the ring monitor checks for unknown bits
  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd1, NODE_ID, address, 32'd0};
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (ring_out_valid !== 1'b1) @(posedge ring_clk);
    data = ring_out_data[31:0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int index = 0; index < CONTROLS; index++) begin
      known_since[index] = -1.0;
    end

    // Both resets for the minimum length, or none
    no_reset = $test$plusargs("no_reset");
    #1ns;
    rst_n = no_reset;
    ring_rst_n = no_reset;
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    idle(IDLE_CYCLES);

    // 8x8 ARGB8888 texture, clamp, one texel per pixel
    ring_write(8'h04, 32'h0000_1000);
    ring_write(8'h05, 32'd32);
    ring_write(8'h06, {4'd0, 12'd8, 4'd0, 12'd8});
    ring_write(8'h07, 32'd0);
    ring_write(8'h08, 32'h0001_0000);
    ring_write(8'h09, 32'd0);
    ring_write(8'h0A, 32'h0000_8000);
    ring_write(8'h0B, 32'd0);
    ring_write(8'h0C, 32'h0001_0000);
    ring_write(8'h0D, 32'h0000_8000);
    ring_write(8'h01, 32'd1);

    // One span once the apply is done
    @(negedge clk);
    span_valid = 1'b1;
    span_data = {28'd0, 12'(SPAN_LENGTH), 12'd0, 12'd0};
    do @(posedge clk); while (span_ready !== 1'b1);
    @(negedge clk);
    span_valid = 1'b0;
    while (pixels < SPAN_LENGTH) @(posedge clk);
    idle(IDLE_CYCLES);

    // STATUS and ID after the resets and the apply
    ring_read(8'h02, status);
    ring_read(8'h00, identity);
    $display("STATUS %h, ID %h", status, identity);
    if ($isunknown({status, identity}) && errors++ < 10) begin
      $error("register read unknown at %t", $realtime);
    end

    // Verdict
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s known from %t", names[index], known_since[index]);
    end
    $display("%0d row reads, %0d pixels, %0d unknown values, end at %t", reads, pixels, errors, $realtime);
    $display("XCHECK %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    $error("traffic did not finish: %0d row reads, %0d pixels", reads, pixels);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
