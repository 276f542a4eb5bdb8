// =============================================================================
// qid_xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module qid_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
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
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  integer       failures = 0;

  qid dut (.*);

  always #0.4705 clk = ~clk;
  always #5 pclk = ~pclk;

  // Control outputs must be known in every cycle once reset has acted
  task automatic check_outputs(input string when);
    if ($isunknown({s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, scan_out})) begin
      $display("XCHECK FAIL %s: tready=%b tvalid=%b pready=%b pslverr=%b scan_out=%h",
               when, s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, scan_out);
      failures = failures + 1;
    end
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tkeep, m_axis_tuser})) begin
      $display("XCHECK FAIL %s: unknown egress control with tvalid", when);
      failures = failures + 1;
    end
  endtask

  initial begin
    #60;
    check_outputs("in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(posedge clk);
      check_outputs("after reset");
    end
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= 12'h040;
    @(posedge pclk);
    apb_penable <= 1'b1;
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
      check_outputs("apb access");
    end
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    repeat (20) begin
      @(posedge pclk);
      check_outputs("after apb access");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d cycles with unknown control outputs", failures);
    end
    $finish;
  end

endmodule
