// =============================================================================
// qid_aes_tb.sv : unit testbench of the AES-128 pair engine
// =============================================================================

`timescale 1ns/1ps

module qid_aes_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         load = 1'b0;
  logic [2:0]   load_tag = '0;
  logic         load_second = 1'b0;
  logic [127:0] key = '0;
  logic [127:0] block_first = '0;
  logic [127:0] block_second = '0;
  logic         load_ready;
  logic         key_hold_next;
  logic         near_boundary;
  logic         busy;
  logic         first_free = 1'b1;
  logic         second_free = 1'b1;
  logic         first_done;
  logic [2:0]   first_tag;
  logic         second_done;
  logic [127:0] result;

  qid_aes dut (.*);

  always #0.4705 clk = ~clk;

  integer failures = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // FIPS 197, appendix C.1, and the GCM specification's zero-key blocks,
  // byte 0 in bits 7:0
  localparam logic [127:0] KEY_C1    = 128'h0f0e0d0c0b0a09080706050403020100;
  localparam logic [127:0] PLAIN_C1  = 128'hffeeddccbbaa99887766554433221100;
  localparam logic [127:0] CIPHER_C1 = 128'h5ac5b47080b7cdd830047b6ad8e0c469;
  localparam logic [127:0] ZERO_H    = 128'h2e2b34ca59fa4c883b2c8aefd44be966;
  localparam logic [127:0] ZERO_CTR2 = 128'h78feb271b9c228f392a3b660ceda8803;

  logic [127:0] expected_first [$];
  logic [127:0] expected_second [$];
  int           first_count = 0;
  int           second_count = 0;

  always @(negedge clk) begin
    if (first_done) begin
      if (expected_first.size() == 0) begin
        $display("FAIL: unexpected first result");
        failures++;
      end else if (result !== expected_first.pop_front()) begin
        $display("FAIL at cycle %0d: first result %h", cycle, result);
        failures++;
      end
      first_count++;
    end
    if (second_done) begin
      if (expected_second.size() == 0) begin
        $display("FAIL: unexpected second result");
        failures++;
      end else if (result !== expected_second.pop_front()) begin
        $display("FAIL at cycle %0d: second result %h", cycle, result);
        failures++;
      end
      second_count++;
    end
  end

  // Offers a pair at the next load opportunity; the key is held through the
  // cycle after the load as the engine requires.
  task automatic run_pair(input logic [127:0] pair_key, input logic [127:0] first,
                          input logic [127:0] second, input logic with_second,
                          input logic [127:0] first_result, input logic [127:0] second_result);
    key = pair_key;
    block_first = first;
    forever begin
      @(negedge clk);
      if (load_ready) break;
    end
    load = 1'b1;
    load_tag = {with_second, 2'd3};
    load_second = with_second;
    expected_first.push_back(first_result);
    if (with_second) expected_second.push_back(second_result);
    tick();
    load = 1'b0;
    block_second = second;
    tick();
  endtask

  initial begin
    int start;
    repeat (4) tick();
    rst = 1'b0;
    tick();

    // One block from idle, then back-to-back pairs with result stalls
    start = cycle;
    run_pair(KEY_C1, PLAIN_C1, 128'd0, 1'b0, CIPHER_C1, 128'd0);
    wait (first_count == 1);
    $display("single block latency %0d cycles", cycle - start);

    run_pair(128'd0, 128'd0, {8'h02, 120'd0}, 1'b1, ZERO_H, ZERO_CTR2);
    run_pair(KEY_C1, PLAIN_C1, PLAIN_C1, 1'b1, CIPHER_C1, CIPHER_C1);
    wait (second_count == 2);
    start = cycle;

    // Pair time in steady state
    run_pair(128'd0, 128'd0, 128'd0, 1'b1, ZERO_H, ZERO_H);
    run_pair(KEY_C1, PLAIN_C1, PLAIN_C1, 1'b1, CIPHER_C1, CIPHER_C1);
    wait (second_count == 4);
    $display("two pairs in %0d cycles", cycle - start);

    // Result register full: the engine stalls and resumes
    first_free = 1'b0;
    run_pair(KEY_C1, PLAIN_C1, 128'd0, 1'b0, CIPHER_C1, 128'd0);
    repeat (40) tick();
    if (first_count != 5) begin
      $display("FAIL: result written while the register was full");
      failures++;
    end
    first_free = 1'b1;
    wait (first_count == 6);
    repeat (30) tick();

    if (busy) begin
      $display("FAIL: engine busy at the end");
      failures++;
    end
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
