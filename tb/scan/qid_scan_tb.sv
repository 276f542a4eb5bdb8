// =============================================================================
// qid_scan_tb.sv : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module qid_scan_tb;

  localparam int Chains    = 16;
  localparam int ApbChain  = 15;
  localparam int Margin    = 64;
  localparam int MaxLength = 8192;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic [31:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  qid dut (.*);

  // Both clocks at the 10 ns shift period, pclk a quarter period behind
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Chain lengths in flops, one hexadecimal line a chain
  logic [31:0] lengths [Chains];
  string       length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      length_file = "chain_lengths.hex";
    end
    $readmemh(length_file, lengths);
  end

  // Shifted pattern: alternating bits over the whole chain, then a single one
  // in zeros. The one sits at a different place in each chain, so a swap of
  // two chains also shows.
  function automatic logic pattern_bit(input int chain, input int length, input int cycle);
    int span;
    span = length + Margin;
    if (cycle < span) begin
      return cycle[0];
    end
    return cycle == span + Margin / 2 + chain;
  endfunction

  // Mismatches and the shift count at which the single one came out
  int  errors [Chains];
  int  first_one [Chains];
  int  finished = 0;

  for (genvar chain = 0; chain < Chains; chain++) begin : g_chain
    wire shift_clock = (chain == ApbChain) ? pclk : clk;

    initial begin
      int  length;
      int  cycles;
      logic parity;
      logic expected;

      errors[chain]    = 0;
      first_one[chain] = -1;
      #1;
      length = int'(lengths[chain]);

      // Every flop is an SDFH with only QN, so a chain inverts once per flop
      parity = length[0];
      cycles = 2 * (length + Margin) + Margin + length;
      if (length < 1 || length > MaxLength) begin
        $display("SCAN FAIL chain %0d: no length read (%0d)", chain, length);
        errors[chain] = 1;
        cycles = 0;
      end

      // Output sampled and input driven at the falling edge, away from the
      // capturing rising edge
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge shift_clock);
        if (cycle >= length) begin
          expected = pattern_bit(chain, length, cycle - length) ^ parity;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("SCAN chain %0d: cycle %0d scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
          if (cycle - length >= length + Margin && first_one[chain] < 0
              && (scan_out[chain] ^ parity) === 1'b1) begin
            first_one[chain] = cycle - (length + Margin + Margin / 2 + chain);
          end
        end
        scan_in[chain] = pattern_bit(chain, length, cycle);
      end
      finished++;
    end
  end

  // Verdict
  initial begin
    int failed;
    failed = 0;
    wait (finished == Chains);
    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN chain %2d: %4d flops, walking one after %4d shifts, %0d mismatches",
               chain, lengths[chain], first_one[chain], errors[chain]);
      if (errors[chain] != 0 || first_one[chain] != int'(lengths[chain])) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted", Chains);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    end
    $finish;
  end

endmodule
