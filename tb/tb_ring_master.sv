// Register ring master: sends messages, checks every message that comes back

module tb_ring_master
  import tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        checks_on,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_data
);

  int errors = 0;
  int out_stall_percent = 0;
  int timeout_cycles = 4000;
  bit trace = 1'b0;
  logic [31:0] random_state = 32'h0bad_cafe;

  // One entry for each accepted message, in order
  logic [47:0] expected_queue[$];
  int expected_index[$];
  int sent_count = 0;
  int lost_count = 0;
  int reset_edges = 0;
  logic [47:0] send_queue[$];
  int send_index[$];
  bit accepted[int];
  real accept_time[int];
  bit result_lost[int];
  logic [31:0] result_data[int];
  bit result_done[int];

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [47:0] previous_data = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
  end

  function automatic logic [47:0] message(input logic [1:0] operation, input logic [5:0] node,
                                          input logic [7:0] address, input logic [31:0] data);
    return {operation, node, address, data};
  endfunction

  function automatic logic [47:0] response_of(input logic [47:0] request);
    if (request[45:40] == NODE_ID && request[47:46] == RING_WRITE) begin
      return {RING_WRITE_ACK, request[45:0]};
    end
    if (request[45:40] == NODE_ID && request[47:46] == RING_READ) begin
      return {RING_READ_DATA, request[45:32], 32'h0};
    end
    return request;
  endfunction

  task automatic fail(input string text);
    if (!checks_on) begin
      return;
    end
    errors++;
    $display("BENCH ERROR ring t=%0t: %s", $realtime, text);
  endtask

  // Incoming side: the head message is offered until taken, through a reset too
  always @(posedge ring_clk) begin
    logic offering;
    offering = ring_in_valid;
    if (ring_in_valid && ring_in_ready === 1'b1 && ring_rst_n === 1'b1) begin
      expected_queue.push_back(response_of(send_queue[0]));
      expected_index.push_back(send_index[0]);
      accepted[send_index[0]] = 1'b1;
      accept_time[send_index[0]] = $realtime;
      if (trace) begin
        $display("trace t=%0t ring in  %h", $realtime, send_queue[0]);
      end
      void'(send_queue.pop_front());
      void'(send_index.pop_front());
      offering = 1'b0;
    end
    if (!offering && send_queue.size() > 0) begin
      offering = 1'b1;
    end
    ring_in_valid <= offering;
    ring_in_data <= send_queue.size() > 0 ? send_queue[0] : 48'h0;
  end

  // Outgoing messages and reset behaviour
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      if (checks_on && ring_in_ready !== 1'b0) begin
        fail("ring_in_ready is not low while the ring is in reset");
      end
      if (checks_on && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low while the ring is in reset");
      end
      while (expected_queue.size() > 0) begin
        void'(expected_queue.pop_front());
        result_lost[expected_index[0]] = 1'b1;
        result_done[expected_index[0]] = 1'b1;
        void'(expected_index.pop_front());
        lost_count++;
      end
      previous_valid <= 1'b0;
    end else if (checks_on) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("ring_out_valid is unknown");
      end
      if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) begin
        fail("ring_in_ready is unknown");
      end
      if (previous_valid && !previous_ready && (ring_out_valid !== 1'b1 || ring_out_data !== previous_data)) begin
        fail($sformatf("ring_out message changed before it was taken: %h then %h", previous_data, ring_out_data));
      end
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        if (trace) begin
          $display("trace t=%0t ring out %h", $realtime, ring_out_data);
        end
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected ring message %h", ring_out_data));
        end else begin
          logic [47:0] expected;
          int index;
          expected = expected_queue.pop_front();
          index = expected_index.pop_front();
          if (expected[47:46] == RING_READ_DATA) begin
            if (ring_out_data[47:32] !== expected[47:32]) begin
              fail($sformatf("read response %h, expected %h with any data", ring_out_data, expected));
            end
          end else if (ring_out_data !== expected) begin
            fail($sformatf("ring message %h, expected %h", ring_out_data, expected));
          end
          result_data[index] = ring_out_data[31:0];
          result_lost[index] = 1'b0;
          result_done[index] = 1'b1;
        end
      end
      previous_valid <= ring_out_valid === 1'b1;
      previous_ready <= ring_out_ready;
      previous_data <= ring_out_data;
    end
    ring_out_ready <= !chance(random_state, out_stall_percent);
  end

  // Messages wait here until the ring takes them, in order
  task automatic send(input logic [47:0] data, output int index);
    int waited;
    index = sent_count;
    sent_count++;
    send_queue.push_back(data);
    send_index.push_back(index);
    waited = 0;
    while (!accepted.exists(index) && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!accepted.exists(index)) begin
      fail($sformatf("ring message %h not accepted after %0d cycles", data, waited));
    end
  endtask

  task automatic wait_result(input int index, output bit lost, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!result_done.exists(index) && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!result_done.exists(index)) begin
      fail($sformatf("no response to ring message %0d after %0d cycles", index, waited));
      lost = 1'b1;
      data = '0;
    end else begin
      lost = result_lost[index];
      data = result_data.exists(index) ? result_data[index] : 32'h0;
    end
  endtask

  // Register access; lost is set when a ring reset swallowed the response
  task automatic write_lossy(input logic [7:0] address, input logic [31:0] data, output bit lost);
    int index;
    logic [31:0] unused;
    send(message(RING_WRITE, NODE_ID, address, data), index);
    wait_result(index, lost, unused);
  endtask

  task automatic read_lossy(input logic [7:0] address, output logic [31:0] data, output bit lost);
    int index;
    send(message(RING_READ, NODE_ID, address, 32'h0), index);
    wait_result(index, lost, data);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    bit lost;
    write_lossy(address, data, lost);
    if (lost) begin
      fail($sformatf("write of register %h lost", address));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit lost;
    read_lossy(address, data, lost);
    if (lost) begin
      fail($sformatf("read of register %h lost", address));
    end
  endtask

  // Messages for other nodes, and responses travelling on, pass unchanged
  task automatic pass_through(input logic [47:0] data);
    int index;
    bit lost;
    logic [31:0] unused;
    send(data, index);
    wait_result(index, lost, unused);
  endtask

endmodule
