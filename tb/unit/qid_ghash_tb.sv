// =============================================================================
// qid_ghash_tb.sv : unit testbench of the digit-serial GHASH
// =============================================================================

`timescale 1ns/1ps

module qid_ghash_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         load_h = 1'b0;
  logic [127:0] h = '0;
  logic         clear = 1'b0;
  logic         block_valid = 1'b0;
  logic [127:0] block = '0;
  logic         block_ready;
  logic         idle;
  logic [127:0] hash;

  qid_ghash dut (.*);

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

  // Byte 0 in bits 7:0 to a number with byte 0 most significant
  function automatic logic [127:0] to_big(input logic [127:0] value);
    for (int index = 0; index < 16; index++) to_big[127-8*index -: 8] = value[8*index +: 8];
  endfunction

  // NIST SP 800-38D, algorithm 1
  function automatic logic [127:0] gcm_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z = 128'd0;
    logic [127:0] v = y;
    for (int index = 0; index < 128; index++) begin
      if (x[127-index]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // Hashes a run of blocks, offered with random gaps, and checks the result
  task automatic run(input int blocks, input int gap_percent);
    logic [127:0] expected = 128'd0;
    logic [127:0] value;
    int sent = 0;
    int start;
    h = {$urandom, $urandom, $urandom, $urandom};
    load_h = 1'b1;
    clear = 1'b1;
    tick();
    load_h = 1'b0;
    clear = 1'b0;
    start = cycle;
    while (sent < blocks) begin
      value = {$urandom, $urandom, $urandom, $urandom};
      block = value;
      block_valid = ($urandom % 100) >= gap_percent;
      @(negedge clk);
      if (block_valid & block_ready) begin
        expected = gcm_multiply(expected ^ to_big(value), to_big(h));
        sent++;
      end
      tick();
    end
    block_valid = 1'b0;
    while (!idle) tick();
    if (to_big(hash) !== expected) begin
      $display("FAIL at cycle %0d: hash of %0d blocks", cycle, blocks);
      failures++;
    end
    if (gap_percent == 0) $display("%0d blocks in %0d cycles", blocks, cycle - start);
  endtask

  initial begin
    repeat (4) tick();
    rst = 1'b0;
    tick();

    // GCM specification test case 2: one block with H of the zero key
    h = 128'h2e2b34ca59fa4c883b2c8aefd44be966;
    load_h = 1'b1;
    clear = 1'b1;
    tick();
    load_h = 1'b0;
    clear = 1'b0;
    block = 128'h78feb271b9c228f392a3b660ceda8803;
    block_valid = 1'b1;
    tick();
    block = {64'h8000000000000000, 64'd0};
    while (!block_ready) tick();
    tick();
    block_valid = 1'b0;
    while (!idle) tick();
    if (to_big(hash) !== (128'hab6e47d42cec13bdf53a67b21257bddf ^ 128'h58e2fccefa7e3061367f1d57a4e7455a)) begin
      $display("FAIL: test case 2 hash %h", to_big(hash));
      failures++;
    end

    run(16, 0);
    for (int index = 0; index < 20; index++) run(1 + $urandom % 12, 40);

    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
