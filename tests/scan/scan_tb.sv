// Scan shift through every chain of the routed netlist

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARK_BITS = 32;
  localparam int TAIL_BITS = 64;
  localparam realtime HALF_PERIOD = 20ns;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [16:0] chain_info [CHAINS];
  string       chain_file;
  int          longest;
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          failed_chains;

  // Shift mode, both clocks from their ports at 25 MHz
  shingle_pg dut (
    .clk(clk),
    .rst_n(1'b1),
    .span_valid(1'b0),
    .span_ready(),
    .span_data(64'd0),
    .pix_valid(),
    .pix_ready(1'b0),
    .pix_mask(),
    .pix_data(),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_rid(3'd0),
    .axi_rdata(64'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(48'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A one on chain k at bit k marks the chain and the bit, then 0011 repeats
  function automatic logic pattern(int chain, int position);
    if (position < MARK_BITS) begin
      return position == chain;
    end
    return ((position + chain) % 4) >= 2;
  endfunction

  function automatic int chain_length(int chain);
    return int'(chain_info[chain][15:0]);
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "build/scan/chains.hex";
    end
    $readmemh(chain_file, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_length(chain) == 0) begin
        $fatal(1, "no length for chain %0d in %s", chain, chain_file);
      end
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
      first_mismatch[chain] = -1;
    end

    // Output after n edges carries the input of n - length edges before
    for (int cycle = 0; cycle < longest + MARK_BITS + TAIL_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - chain_length(chain);
        if (position >= 0) begin
          expected = pattern(chain, position) ^ chain_info[chain][16];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #HALF_PERIOD;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // Verdict of every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %4d bits checked  %4d wrong", chain, chain_length(chain),
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARK_BITS + TAIL_BITS) begin
        failed_chains++;
        $error("chain %0d: %0d of %0d bits wrong, first at edge %0d", chain, mismatches[chain],
               checked[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN SHIFT %s", failed_chains == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
