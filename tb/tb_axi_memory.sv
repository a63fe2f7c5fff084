// AXI4 read slave with texture memory: latency, reordering, interleaving, errors and stray beats

module tb_axi_memory
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        fabric_reset,
  input  logic [63:0] cycle,
  input  logic [2:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [2:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  int errors = 0;

  // Behaviour, set by the test
  int latency_min = 2;
  int latency_max = 30;
  int ar_stall_percent = 20;
  bit interleave = 1'b1;
  bit oldest_first = 1'b0;
  bit errors_first = 1'b0;
  bit ar_block = 1'b0;
  bit r_block = 1'b0;
  int ar_limit = 64;
  int stray_percent = 0;
  bit stray_request = 1'b0;
  logic [31:0] late_address = 32'hffff_ffff;
  int late_cycles = 0;
  logic [31:0] random_state = 32'h0a11_5eed;

  logic [63:0] memory[MEMORY_WORDS];
  bit error_beat[int unsigned];
  read_request_t requests[$];
  longint order_count = 0;
  longint beat_order = -1;
  longint burst_order = -1;
  bit stray_active = 1'b0;
  int strays_sent = 0;
  int beats_sent = 0;
  int error_beats_sent = 0;
  int accepted = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    for (int index = 0; index < MEMORY_WORDS; index++) begin
      memory[index] = {16'hbad0, 16'(index), 16'h0bad, 16'(~index)};
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR axi memory t=%0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic load(input string path);
    $readmemh(path, memory);
  endtask

  task automatic load_errors(input string path, input int count);
    logic [31:0] addresses[SLOT_ROWS];
    error_beat.delete();
    if (count > 0) begin
      $readmemh(path, addresses, 0, count - 1);
      for (int index = 0; index < count; index++) begin
        error_beat[addresses[index]] = 1'b1;
      end
    end
  endtask

  function automatic int outstanding();
    return requests.size();
  endfunction

  function automatic bit id_busy(input logic [2:0] id);
    foreach (requests[index]) begin
      if (requests[index].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int find(input longint order);
    foreach (requests[index]) begin
      if (requests[index].order == order) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit error_next(input int index);
    return error_beat.exists(requests[index].address + 32'(8 * requests[index].beat));
  endfunction

  function automatic bit error_waiting();
    foreach (requests[index]) begin
      if (error_next(index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A request may send when its latency has passed and no older one has its ID
  function automatic bit eligible(input int index);
    if (requests[index].ready_cycle > cycle) begin
      return 1'b0;
    end
    for (int older = 0; older < index; older++) begin
      if (requests[older].id == requests[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_beat(input int index);
    logic [31:0] address;
    logic [31:0] word;
    address = requests[index].address + 32'(8 * requests[index].beat);
    word = address >> 3;
    axi_rid <= requests[index].id;
    if (word < MEMORY_WORDS) begin
      axi_rdata <= memory[word];
    end else begin
      axi_rdata <= 64'hdead_dead_dead_dead;
    end
    axi_rresp <= error_beat.exists(address) ? 2'b10 : 2'b00;
    axi_rlast <= requests[index].beat == requests[index].length;
    axi_rvalid <= 1'b1;
    beat_order = requests[index].order;
    burst_order = requests[index].order;
  endtask

  task automatic drive_stray();
    logic [2:0] id;
    int tries;
    tries = 0;
    id = 3'(pick(random_state, 0, 7));
    while ((id_busy(id) || (axi_arvalid === 1'b1 && axi_arid == id)) && tries < 8) begin
      id = id + 3'd1;
      tries++;
    end
    if (tries < 8) begin
      axi_rid <= id;
      axi_rdata <= {next_random(random_state), next_random(random_state)};
      axi_rresp <= 2'b00;
      axi_rlast <= 1'b1;
      axi_rvalid <= 1'b1;
      stray_active = 1'b1;
      stray_request = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (fabric_reset) begin
      requests.delete();
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
      stray_active = 1'b0;
      beat_order = -1;
      burst_order = -1;
    end else begin
      bit presenting;
      presenting = axi_rvalid;

      // Beat taken
      if (axi_rvalid && axi_rready === 1'b1) begin
        presenting = 1'b0;
        beats_sent++;
        if (axi_rresp != 2'b00) begin
          error_beats_sent++;
        end
        if (stray_active) begin
          stray_active = 1'b0;
          strays_sent++;
        end else begin
          int index;
          index = find(beat_order);
          if (index >= 0) begin
            requests[index].beat = requests[index].beat + 8'd1;
            if (requests[index].beat > requests[index].length) begin
              requests.delete(index);
              burst_order = -1;
            end
          end
        end
      end

      // Request taken
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_request_t request;
        request.id = axi_arid;
        request.address = axi_araddr;
        request.length = axi_arlen;
        request.beat = 8'd0;
        request.ready_cycle = cycle + 64'(pick(random_state, latency_min, latency_max))
                              + 64'(axi_araddr == late_address ? late_cycles : 0);
        request.order = order_count;
        order_count++;
        accepted++;
        requests.push_back(request);
      end

      // Next beat
      if (!presenting) begin
        int chosen;
        int choices[$];
        chosen = -1;
        choices.delete();
        if (stray_request || (stray_percent > 0 && chance(random_state, stray_percent))) begin
          drive_stray();
        end
        if (!stray_active && !r_block) begin
          foreach (requests[index]) begin
            if (eligible(index)) begin
              choices.push_back(index);
            end
          end
          if (choices.size() > 0) begin
            if (errors_first) begin
              chosen = choices[0];
              foreach (choices[index]) begin
                if (error_next(choices[index])) begin
                  chosen = choices[index];
                  break;
                end
              end
            end else if (oldest_first) begin
              chosen = choices[0];
            end else if (!interleave && find(burst_order) >= 0 && eligible(find(burst_order))) begin
              chosen = find(burst_order);
            end else begin
              chosen = choices[pick(random_state, 0, choices.size() - 1)];
            end
            drive_beat(chosen);
          end
        end
        if (!stray_active && chosen < 0) begin
          axi_rvalid <= 1'b0;
        end
      end

      axi_arready <= !(ar_block || stray_active || requests.size() >= ar_limit
                       || chance(random_state, ar_stall_percent));
    end
  end

endmodule
