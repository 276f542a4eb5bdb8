// =============================================================================
// qid_tb.sv : self-checking top-level testbench of qid
// =============================================================================

`include "tb/qid_tb_pkg.sv"

`timescale 1ns/1ps

module qid_tb;
  import qid_tb_pkg::*;

  // ===========================================================================
  // Counters and registers
  // ===========================================================================

  localparam int PACKET_IN      = 0;
  localparam int DROP_HEADER    = 1;
  localparam int DROP_SIZE      = 2;
  localparam int DROP_DELIVERED = 3;
  localparam int DROP_COLLISION = 4;
  localparam int KEYS_DERIVED   = 5;
  localparam int TAG_FAIL_LANE0 = 6;
  localparam int TAG_FAIL_LANE1 = 7;
  localparam int FRAME_ERROR    = 8;
  localparam int NO_CONTEXT     = 9;
  localparam int RANGE_FULL     = 10;
  localparam int HELLO_OVERSIZE = 11;
  localparam int HELLO_BAD_TYPE = 12;
  localparam int HELLO_OUT      = 13;
  localparam int ENTRY_AGED     = 14;
  localparam int CRYPTO_LATE    = 15;
  // Tag failures are compared as the sum of both lanes
  localparam int TAG_FAIL       = 16;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH     = 12'h004;
  localparam logic [11:0] ADDRESS_AGE_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h00c;
  localparam logic [11:0] ADDRESS_COUNTER     = 12'h040;
  localparam logic [31:0] ID_VALUE            = 32'h5149_0001;
  localparam logic [31:0] AGE_TIMEOUT_RESET   = 32'h0000_0400;

  string counter_names [17] = '{
    "PACKET_IN", "DROP_HEADER", "DROP_SIZE", "DROP_DELIVERED", "DROP_COLLISION",
    "KEYS_DERIVED", "TAG_FAIL_LANE0", "TAG_FAIL_LANE1", "FRAME_ERROR", "NO_CONTEXT",
    "RANGE_FULL", "HELLO_OVERSIZE", "HELLO_BAD_TYPE", "HELLO_OUT", "ENTRY_AGED",
    "CRYPTO_LATE", "TAG_FAIL"
  };

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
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
  logic         m_axis_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  qid dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run settings, clocks and failure
  // ===========================================================================

  string   test_name = "random";
  int      seed = 1;
  real     period_ns = 0.941;
  longint  cycle = 0;
  longint  cycle_limit = 400000;
  int      gap_percent = 0;
  int      backpressure_percent = 0;
  bit      checking = 1'b0;
  bit      failed = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (test %s, seed %0d, cycle %0d, %0t)", message, test_name, seed, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog, run longer than %0d cycles", cycle_limit));
    end
  end

  // Handshake outputs are cut by the reset pins themselves
  always @(negedge clk) begin
    if (!rst_n && (s_axis_tready || m_axis_tvalid)) begin
      fail("s_axis_tready or m_axis_tvalid high while rst_n is low");
    end
    if (!presetn && apb_pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

  // ===========================================================================
  // Ingress driver
  // ===========================================================================


  beat_t    transmit [$];
  bit       presenting_junk = 1'b0;
  bit       in_packet = 1'b0;
  int       next_packet_id = 0;
  longint   accept_first [int];
  longint   accept_last [int];
  realtime  accept_first_time [int];
  int       payload_of [int];

  // ===========================================================================
  // Egress monitor
  // ===========================================================================

  class Expected;
    string       label;
    logic [31:0] tag;
    bytes_t      hello;
    bit          done;
    longint      first_cycle;
  endclass

  Expected  expected [$];
  bytes_t   receive_bytes;
  logic [31:0] receive_tag;
  bit       receive_active = 1'b0;
  longint   receive_first_cycle;
  bit       stall_seen = 1'b0;
  logic [127:0] stall_data;
  logic [15:0]  stall_keep;
  logic [31:0]  stall_user;
  logic         stall_last;

  function automatic bit keep_is_contiguous(input logic [15:0] keep);
    /* verilator no_inline_task */
    logic [16:0] plus_one;
    plus_one = {1'b0, keep} + 17'd1;
    return keep != 0 && (plus_one & {1'b0, keep}) == 0;
  endfunction

  function automatic void match_hello();
    int count_same_tag;
    count_same_tag = 0;
    /* verilator unroll_disable */
    foreach (expected[i]) begin
      if (!expected[i].done && expected[i].tag == receive_tag) begin
        count_same_tag++;
        if (same_bytes(expected[i].hello, receive_bytes)) begin
          expected[i].done = 1'b1;
          expected[i].first_cycle = receive_first_cycle;
          return;
        end
      end
    end
    /* verilator unroll_disable */
    foreach (expected[i]) begin
      if (expected[i].tag == receive_tag && same_bytes(expected[i].hello, receive_bytes)) begin
        fail($sformatf("ClientHello of %s delivered twice", expected[i].label));
      end
    end
    foreach (expected[i]) begin
      if (!expected[i].done) begin
        $display("outstanding: %s, flow tag %h, %0d bytes", expected[i].label, expected[i].tag, expected[i].hello.size());
      end
    end
    fail($sformatf("unexpected ClientHello of %0d bytes, flow tag %h (%0d outstanding with that tag)",
                   receive_bytes.size(), receive_tag, count_same_tag));
  endfunction

  // One block for driver, monitor and cycle count, so that every record
  // of a cycle sees the same count
  always @(posedge clk) begin
    beat_t beat;
    bit accepted;

    // Ingress handshake
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      if (presenting_junk) begin
        fail("beat accepted during core reset");
      end else begin
        beat = transmit.pop_front();
        if (beat.first) begin
          accept_first[int'(beat.id)] = cycle;
          accept_first_time[int'(beat.id)] = $realtime;
        end
        if (beat.last) begin
          accept_last[int'(beat.id)] = cycle;
        end
        in_packet = !beat.last;
      end
    end

    // Next ingress beat, held until accepted
    if (!rst_n) begin
      // Beats keep being offered through reset, and what was queued is lost
      transmit.delete();
      in_packet = 1'b0;
      presenting_junk = 1'b1;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= {random32(), random32(), random32(), random32()};
      s_axis_tkeep  <= 16'hffff;
      s_axis_tlast  <= 1'b0;
      s_axis_tuser  <= random32();
    end else if (s_axis_tvalid && !accepted && !presenting_junk) begin
      s_axis_tvalid <= 1'b1;
    end else if (transmit.size() > 0 && !chance(gap_percent)) begin
      presenting_junk = 1'b0;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= transmit[0].data;
      s_axis_tkeep  <= transmit[0].keep;
      s_axis_tlast  <= transmit[0].last;
      s_axis_tuser  <= transmit[0].user;
    end else begin
      presenting_junk = 1'b0;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      s_axis_tkeep  <= '0;
      s_axis_tlast  <= 1'b0;
      s_axis_tuser  <= '0;
    end

    // Egress checks
    if (!rst_n) begin
      receive_bytes.delete();
      receive_active = 1'b0;
      stall_seen = 1'b0;
    end else if (checking) begin
      if (stall_seen) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid withdrawn before acceptance");
        end
        if (m_axis_tkeep != stall_keep || m_axis_tlast != stall_last || m_axis_tuser != stall_user) begin
          fail("m_axis beat changed before acceptance");
        end
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++) begin
          if (stall_keep[j] && m_axis_tdata[8 * j +: 8] != stall_data[8 * j +: 8]) begin
            fail("m_axis_tdata changed before acceptance");
          end
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (!keep_is_contiguous(m_axis_tkeep)) begin
          fail($sformatf("m_axis_tkeep %h not contiguous from lane 0", m_axis_tkeep));
        end
        if (!receive_active) begin
          receive_active = 1'b1;
          receive_tag = m_axis_tuser;
          receive_first_cycle = cycle;
        end else if (m_axis_tuser != receive_tag) begin
          fail("m_axis_tuser changed within a ClientHello");
        end
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++) begin
          if (m_axis_tkeep[j]) begin
            receive_bytes.push_back(m_axis_tdata[8 * j +: 8]);
          end
        end
        if (receive_bytes.size() > 2048) begin
          fail("ClientHello output longer than 2,048 bytes");
        end
        if (m_axis_tlast) begin
          match_hello();
          receive_bytes.delete();
          receive_active = 1'b0;
        end
      end
      stall_seen = m_axis_tvalid && !m_axis_tready;
      stall_data = m_axis_tdata;
      stall_keep = m_axis_tkeep;
      stall_user = m_axis_tuser;
      stall_last = m_axis_tlast;
    end
    m_axis_tready <= !chance(backpressure_percent);

    cycle = cycle + 1;
  end

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  int       expected_low [17];
  int       expected_high [17];
  bit       index_used [64];
  bit       flow_used [64];
  int       connection_count = 0;
  bit       traffic_stop = 1'b0;


  function automatic void count(input int counter, input int amount);
    expected_low[counter] += amount;
    expected_high[counter] += amount;
  endfunction

  function automatic void count_range(input int counter, input int low, input int high);
    /* verilator no_inline_task */
    expected_low[counter] += low;
    expected_high[counter] += high;
  endfunction

  // Core reset clears counters, table and contexts
  function automatic void forget_core_state();
    /* verilator unroll_disable */
    foreach (expected_low[i]) begin
      expected_low[i] = 0;
      expected_high[i] = 0;
    end
    /* verilator unroll_disable */
    foreach (index_used[i]) begin
      index_used[i] = 1'b0;
      flow_used[i] = 1'b0;
    end
    expected.delete();
  endfunction

  function automatic logic [31:0] new_flow_tag(input bit unique_index);
    logic [31:0] candidate;
    candidate = random32();
    /* verilator unroll_disable */
    for (int tries = 0; tries < 4096 && unique_index && flow_used[flow_index(candidate)]; tries++) begin
      candidate = random32();
    end
    flow_used[flow_index(candidate)] = 1'b1;
    return candidate;
  endfunction

  // A new connection whose first entry choice is unused since reset, so
  // that it is allocated there whatever the timing
  function automatic Connection new_connection(input bit unique_index = 1'b1,
                                               input int dcid_length = 0,
                                               input int parity = -1);
    bytes_t dcid;
    logic [31:0] tag;
    Connection connection;
    if (dcid_length == 0) begin
      dcid_length = random_range(8, 20);
    end
    /* verilator unroll_disable */
    for (int tries = 0; tries < 100000; tries++) begin
      dcid = random_bytes(dcid_length);
      if ((!unique_index || !index_used[dcid_h0(dcid)])
          && (parity < 0 || dcid_h0(dcid) % 2 == parity)) begin
        break;
      end
    end
    if (unique_index && index_used[dcid_h0(dcid)]) begin
      fail("no unused connection table index left for a new connection");
    end
    index_used[dcid_h0(dcid)] = 1'b1;
    // The tag is drawn first: the simulator passes a function call given
    // as a constructor argument as zero
    tag = new_flow_tag(unique_index);
    connection = new(connection_count, dcid, tag);
    connection_count++;
    return connection;
  endfunction

  // A connection ID whose two table indexes are given
  function automatic bytes_t dcid_at(input logic [5:0] h0, input logic [5:0] h1);
    bytes_t dcid;
    /* verilator unroll_disable */
    for (int tries = 0; tries < 1000000; tries++) begin
      dcid = random_bytes(8);
      if (dcid_h0(dcid) == h0 && dcid_h1(dcid) == h1) begin
        return dcid;
      end
    end
    fail("no connection ID found for the requested indexes");
    return dcid;
  endfunction

  // A connection ID whose first table index is given
  function automatic bytes_t dcid_for_index(input logic [5:0] index, input int length);
    bytes_t dcid;
    /* verilator unroll_disable */
    for (int tries = 0; tries < 100000; tries++) begin
      dcid = random_bytes(length);
      if (dcid_h0(dcid) == index) begin
        return dcid;
      end
    end
    fail("no connection ID found for the requested index");
    return dcid;
  endfunction

  // A connection at a given first index with a fresh random flow tag
  function automatic Connection connection_at(input logic [5:0] index);
    bytes_t dcid;
    logic [31:0] tag;
    Connection connection;
    dcid = dcid_for_index(index, random_range(8, 20));
    tag = random32();
    connection = new(connection_count, dcid, tag);
    connection_count++;
    return connection;
  endfunction

  function automatic void expect_hello(input Connection connection, input string label);
    Expected item;
    item = new();
    item.label = $sformatf("%s (connection %0d)", label, connection.number);
    item.tag = connection.tag;
    item.hello = connection.hello;
    item.done = 1'b0;
    expected.push_back(item);
    count(HELLO_OUT, 1);
  endfunction

  function automatic int outstanding();
    int result;
    result = 0;
    /* verilator unroll_disable */
    foreach (expected[i]) begin
      if (!expected[i].done) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic longint delivery_cycle(input Connection connection);
    /* verilator unroll_disable */
    foreach (expected[i]) begin
      if (expected[i].done && expected[i].tag == connection.tag && same_bytes(expected[i].hello, connection.hello)) begin
        return expected[i].first_cycle;
      end
    end
    return -1;
  endfunction

  function automatic int send(input Packet packet);
    beat_t beats [$];
    packet.id = next_packet_id;
    next_packet_id++;
    payload_of[packet.id] = packet.payload_bytes;
    beats_into(packet, beats);
    /* verilator unroll_disable */
    foreach (beats[i]) begin
      transmit.push_back(beats[i]);
    end
    return packet.id;
  endfunction









  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    /* verilator unroll_disable */
    while (transmit.size() > 0 || s_axis_tvalid) begin
      @(posedge clk);
    end
  endtask

  // Wait until a packet is part way in, once the given packet number is queued
  task automatic wait_mid_packet(input int packet_number);
    longint start;
    start = cycle;
    /* verilator unroll_disable */
    while (next_packet_id <= packet_number || !in_packet) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail("traffic ended before the reset point");
      end
    end
  endtask

  task automatic dump_counters();
    logic [31:0] value;
    int live;
    int contexts;
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) begin
      apb_read(ADDRESS_COUNTER + 12'(4 * n), value);
      $display("  %-15s %6d  expected %0d .. %0d", counter_names[n], value, expected_low[n], expected_high[n]);
    end
    read_status(live, contexts);
    $display("  %0d live entries, %0d contexts in use", live, contexts);
  endtask

  task automatic wait_delivered(input int limit = 60000);
    int waited;
    waited = 0;
    /* verilator unroll_disable */
    while (outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        /* verilator unroll_disable */
        foreach (expected[i]) begin
          if (!expected[i].done) begin
            $display("missing ClientHello: %s, flow tag %h", expected[i].label, expected[i].tag);
          end
        end
        dump_counters();
        fail($sformatf("%0d ClientHellos not delivered within %0d cycles", outstanding(), limit));
      end
    end
  endtask

  // Poll a counter until it reaches a value
  task automatic wait_counter(input int counter, input int value, input int limit = 100000);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      apb_read(ADDRESS_COUNTER + 12'(4 * counter), data);
      if (int'(data) >= value) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("counter %s at %0d, %0d expected within %0d cycles", counter_names[counter],
                       data, value, limit));
      end
      wait_cycles(300);
    end
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Core cycle count at the last pclk rising edge, and at the edges that
  // ended the last transfer's setup phase and raised its pready
  longint pclk_rise_cycle;
  longint apb_setup_end_cycle;
  longint apb_ready_cycle;

  always @(posedge pclk) begin
    pclk_rise_cycle = cycle;
  end

  // The master works on the falling edge of pclk, so that what it drives
  // and samples is stable at the rising edge. Called on a falling edge with
  // synced set, the setup phase is the next pclk cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit synced = 1'b0);
    int waited;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    if (!synced) begin
      @(negedge pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_setup_end_cycle = pclk_rise_cycle;
    if (!presetn) begin
      aborted = 1'b1;
    end
    apb_penable = 1'b1;
    waited = 0;
    /* verilator unroll_disable */
    while (!aborted) begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
      end else if (apb_pready) begin
        // Completes at the next rising edge
        apb_ready_cycle = pclk_rise_cycle;
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB transfer to %h not completed in 200 pclk cycles", address));
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (aborted) begin
      fail("APB read aborted by presetn");
    end
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
    if (error && data != 0) begin
      fail($sformatf("APB read of %h with pslverr returned %h, not zero", address, data));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, error, aborted);
    if (aborted) begin
      fail("APB write aborted by presetn");
    end
    if (error != expect_error) begin
      fail($sformatf("APB write of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, value & mask));
    end
  endtask

  task automatic read_status(output int live, output int contexts);
    logic [31:0] data;
    apb_read(ADDRESS_STATUS, data);
    live = data[6:0];
    contexts = data[12:8];
  endtask

  task automatic check_counters();
    logic [31:0] value [17];
    bit bad;
    bad = 1'b0;
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) begin
      apb_read(ADDRESS_COUNTER + 12'(4 * n), value[n]);
    end
    value[TAG_FAIL] = value[TAG_FAIL_LANE0] + value[TAG_FAIL_LANE1];
    /* verilator unroll_disable */
    for (int n = 0; n < 17; n++) begin
      if (n == TAG_FAIL_LANE0 || n == TAG_FAIL_LANE1) begin
        continue;
      end
      if (int'(value[n]) < expected_low[n] || int'(value[n]) > expected_high[n]) begin
        bad = 1'b1;
      end
    end
    if (bad) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 17; n++) begin
        $display("  %-15s %6d  expected %0d .. %0d", counter_names[n], value[n], expected_low[n], expected_high[n]);
      end
      fail("counters differ from the expected counts");
    end
  endtask

  task automatic check_contexts_free();
    int live;
    int contexts;
    read_status(live, contexts);
    if (contexts != 0) begin
      fail($sformatf("%0d reassembly contexts still in use at the end", contexts));
    end
  endtask

  // Poll STATUS until the live count reaches a value
  task automatic wait_live(input int value, input int limit, input string what);
    int live;
    int contexts;
    longint start;
    start = cycle;
    forever begin
      read_status(live, contexts);
      if (live == value) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%0d live entries %s, %0d expected", live, what, value));
      end
      wait_cycles(200);
    end
  endtask

  // With nothing in flight every live entry must age out. An in-flight
  // count that never returns to zero keeps its entry live.
  task automatic age_out_all();
    int live;
    int contexts;
    read_status(live, contexts);
    count(ENTRY_AGED, live);
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd1);
    wait_live(0, 8000, "after aging out every entry");
    apb_write(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets from power-up, at least the given length
  task automatic reset_both(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    @(negedge pclk);
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    forget_core_state();
    checking = 1'b1;
  endtask

  // Core up once a core register answers without error
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    /* verilator unroll_disable */
    for (int i = 0; i < 100; i++) begin
      apb_transfer(1'b0, ADDRESS_AGE_TIMEOUT, '0, data, error, aborted);
      if (!error && !aborted) begin
        return;
      end
    end
    fail("core registers still in error 100 accesses after reset");
  endtask

  task automatic core_reset(input real length_ns);
    /* verilator no_inline_task */
    rst_n = 1'b0;
    #(length_ns);
    forget_core_state();
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Reference check against published figures
  // ===========================================================================

  logic [511:0] figures [0:31];

  function automatic bytes_t figure_bytes(input int index, input int count);
    bytes_t result;
    /* verilator unroll_disable */
    for (int i = count - 1; i >= 0; i--) begin
      result.push_back(figures[index][8 * i +: 8]);
    end
    return result;
  endfunction

  function automatic void check_reference();
    bytes_t dcid;
    bytes_t cipher;
    logic [127:0] key;
    logic [95:0] iv;
    logic [127:0] hp;
    logic [127:0] tag;
    logic [127:0] mask;
    $readmemh("tests/fixtures/qid_reference.hex", figures);

    if (aes_encrypt(figures[0][127:0], figures[1][127:0]) != figures[2][127:0]) begin
      fail("bench AES-128 differs from FIPS 197 appendix C.1");
    end
    if (!same_bytes(sha256(bytes_of_string("abc")), figure_bytes(3, 32))) begin
      fail("bench SHA-256 differs from FIPS 180-4 example");
    end
    if (!same_bytes(hmac_sha256(bytes_of_string("Jefe"), bytes_of_string("what do ya want for nothing?")),
                    figure_bytes(4, 32))) begin
      fail("bench HMAC-SHA-256 differs from RFC 4231 test case 2");
    end
    gcm_encrypt(figures[5][127:0], figures[6][95:0], figure_bytes(7, 20), figure_bytes(8, 60), cipher, tag);
    if (!same_bytes(cipher, figure_bytes(9, 60)) || tag != figures[10][127:0]) begin
      fail("bench AES-GCM differs from GCM test case 4");
    end
    dcid = figure_bytes(11, 8);
    initial_keys(dcid, key, iv, hp);
    if (key != figures[12][127:0] || iv != figures[13][95:0] || hp != figures[14][127:0]) begin
      fail("bench Initial keys differ from RFC 9001 appendix A.1");
    end
    mask = aes_encrypt(hp, figures[15][127:0]);
    if (mask[127:88] != figures[16][39:0]) begin
      fail("bench header protection mask differs from RFC 9001 appendix A.2");
    end
  endfunction

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  class Plan;
    Connection connection;
    Packet     packets [$];
  endclass

  // Split a connection's ClientHello over packets of a few frames each
  function automatic Plan plan_connection(input Connection connection, input bit rich);
    Plan plan;
    int size;
    int count_packets;
    int edges [$];
    plan = new();
    plan.connection = connection;
    case (random_range(0, 9))
      0, 1, 2, 3: size = random_range(40, 300);
      4, 5, 6, 7: size = random_range(300, 1200);
      default: size = random_range(1200, 2048);
    endcase
    connection.hello = make_hello(size);
    count_packets = random_range(1, 3);
    if (size > 1700 && count_packets < 2) begin
      count_packets = 2;
    end
    if (count_packets > size / 8) begin
      count_packets = 1;
    end
    edges.push_back(0);
    /* verilator unroll_disable */
    for (int i = 1; i < count_packets; i++) begin
      edges.push_back(random_range(1, size - 1));
    end
    edges.push_back(size);
    edges.sort();
    /* verilator unroll_disable */
    for (int i = 0; i + 1 < edges.size(); i++) begin
      int pieces [$];
      if (edges[i + 1] == edges[i]) begin
        continue;
      end
      cut(pieces, edges[i], edges[i + 1], random_range(1, 4));
      if (rich) begin
        shuffle_pieces(pieces);
      end
      // At most four ranges per context keeps 16 contexts inside the pool
      if (most_ranges(pieces, count_packets - 1) > 4) begin
        pieces.delete();
        cut(pieces, edges[i], edges[i + 1], 1);
      end
      plan.packets.push_back(packet_of(connection, pieces, rich));
    end
    // Arrival order is free
    /* verilator unroll_disable */
    for (int i = plan.packets.size() - 1; i > 0; i--) begin
      int j;
      Packet swap;
      j = random_range(0, i);
      swap = plan.packets[i];
      plan.packets[i] = plan.packets[j];
      plan.packets[j] = swap;
    end
    return plan;
  endfunction

  // Connections interleaved, keeping fewer open than there are contexts
  task automatic random_traffic(input int connections, input bit rich, input int open_limit = 12);
    Plan active [$];
    int started;
    started = 0;
    /* verilator unroll_disable */
    while ((started < connections || active.size() > 0) && !traffic_stop) begin
      int pick;
      if (started < connections && active.size() < 4 && outstanding() < open_limit) begin
        Plan plan;
        plan = plan_connection(new_connection(), rich);
        active.push_back(plan);
        expect_hello(plan.connection, "random");
        count(KEYS_DERIVED, 1);
        started++;
      end
      if (active.size() == 0) begin
        wait_cycles(50);
        continue;
      end
      pick = random_range(0, active.size() - 1);
      if (traffic_stop) begin
        break;
      end
      void'(send(active[pick].packets.pop_front()));
      count(PACKET_IN, 1);
      if (active[pick].packets.size() == 0) begin
        active.delete(pick);
      end
      // Limit the queued beats so that the open count stays meaningful
      /* verilator unroll_disable */
      while (transmit.size() > 200 && !traffic_stop) begin
        @(posedge clk);
      end
      if (rich && chance(10)) begin
        wait_cycles(random_range(1, 600));
      end
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_random();
    gap_percent = (seed % 2 == 1) ? 20 : 5;
    backpressure_percent = (seed % 2 == 1) ? 30 : 70;
    reset_both(100.0);
    random_traffic(18, 1'b1);
    wait_delivered();
  endtask

  // R1: ClientHellos split at unaligned offsets
  task automatic test_split();
    int splits [6] = '{1131, 1, 15, 17, 1024, 1699};
    int nine_offsets [9] = '{0, 200, 400, 600, 800, 100, 300, 500, 700};
    Connection connection;
    int pieces [$];
    Packet first;
    Packet second;
    gap_percent = 10;
    backpressure_percent = 20;
    reset_both(100.0);

    // Across two packets, both orders
    /* verilator unroll_disable */
    foreach (splits[i]) begin
      /* verilator unroll_disable */
      for (int order = 0; order < 2; order++) begin
        connection = new_connection();
        connection.hello = make_hello(1700);
        first = packet_of(connection, span(0, splits[i]), 1'b0);
        second = packet_of(connection, span(splits[i], 1700 - splits[i]), 1'b0);
        if (order == 0) begin
          void'(send(first));
          void'(send(second));
        end else begin
          void'(send(second));
          void'(send(first));
        end
        count(PACKET_IN, 2);
        count(KEYS_DERIVED, 1);
        expect_hello(connection, $sformatf("split at %0d, order %0d", splits[i], order));
      end
    end

    // Nine abutting frames out of order in one packet
    connection = new_connection();
    connection.hello = make_hello(900);
    pieces.delete();
    /* verilator unroll_disable */
    foreach (nine_offsets[i]) begin
      pieces.push_back(nine_offsets[i]);
      pieces.push_back(100);
    end
    void'(send(packet_of(connection, pieces, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(connection, "nine frames");

    // Random abutting frames, shuffled, at most eight ranges
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      connection = new_connection();
      connection.hello = make_hello(random_range(200, 1800));
      pieces.delete();
      cut(pieces, 0, connection.hello.size(), random_range(6, 14));
      shuffle_pieces(pieces);
      /* verilator unroll_disable */
      while (most_ranges(pieces, 0) > 8) begin
        shuffle_pieces(pieces);
      end
      void'(send(packet_of(connection, pieces, 1'b1)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      expect_hello(connection, "shuffled frames");
    end

    // Three packets arriving last, first, middle
    connection = new_connection();
    connection.hello = make_hello(1500);
    void'(send(packet_of(connection, span(1003, 497), 1'b1)));
    void'(send(packet_of(connection, span(0, 333), 1'b1)));
    void'(send(packet_of(connection, span(333, 670), 1'b1)));
    count(PACKET_IN, 3);
    count(KEYS_DERIVED, 1);
    expect_hello(connection, "three packets");
    wait_delivered();

    // Duplicate Initial during key derivation: delivered once, the copy's
    // frames arrive after delivery
    connection = new_connection();
    connection.hello = make_hello(700);
    pieces = span(0, 200);
    pieces.push_back(200);
    pieces.push_back(300);
    pieces.push_back(500);
    pieces.push_back(200);
    first = packet_of(connection, pieces, 1'b0);
    void'(send(first));
    void'(send(first));
    count(PACKET_IN, 2);
    count(KEYS_DERIVED, 1);
    count(CRYPTO_LATE, 3);
    expect_hello(connection, "duplicate Initial");
    wait_delivered();

    // Packet of a delivered connection
    void'(send(whole_hello(connection, 1, 1'b0)));
    count(PACKET_IN, 1);
    count(DROP_DELIVERED, 1);

    // Flow tag reused by a new connection after delivery
    begin
      Connection reuse;
      reuse = new_connection();
      reuse.tag = connection.tag;
      reuse.hello = make_hello(400);
      void'(send(whole_hello(reuse, 2, 1'b1)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      expect_hello(reuse, "flow tag reused after delivery");
    end
    wait_delivered();
    wait_cycles(500);
    reassembly_stress();
  endtask

  // Completing frames of several beats at every alignment while both lanes
  // write staging, and a slow ClientHello output beside frame writes to the
  // other context of its macro
  task automatic reassembly_stress();
    Connection warm;
    HeaderShape shape;
    gap_percent = 0;
    backpressure_percent = 0;
    warm = new_connection();
    void'(send(keepalive_of(warm, 100)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);

    // Last frame at offset 0, behind a PADDING run of k bytes
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      Connection connection;
      int pieces [$];
      int head;
      bytes_t payload;
      connection = new_connection();
      head = 48 + 17 * k + 16 * random_range(0, 3);
      connection.hello = make_hello(head + random_range(100, 600));
      cut(pieces, head, connection.hello.size(), 3);
      shuffle_pieces(pieces);
      void'(send(packet_of(connection, pieces, 1'b0)));
      void'(send(keepalive_of(warm, 1000)));
      /* verilator unroll_disable */
      for (int i = 0; i < k; i++) begin
        payload.push_back(8'h00);
      end
      append(payload, crypto_frame(connection.hello, 0, head));
      shape = new();
      void'(send(seal_for(connection, payload, 0, shape)));
      void'(send(keepalive_of(warm, 1000)));
      count(PACKET_IN, 4);
      count(KEYS_DERIVED, 1);
      expect_hello(connection, $sformatf("head of %0d bytes after %0d padding bytes", head, k));
    end
    wait_delivered();
    wait_cycles(300);

    // Contexts are taken lowest first, so the first two connections share
    // macro 0. In each round one of them streams out under heavy
    // backpressure while frames of the other context are written.
    begin
      Connection pair [3];
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        int pieces [$];
        Connection slow;
        Connection busy;
        // Round 0 opens contexts 0 and 1, round 1 opens context 0 again
        /* verilator unroll_disable */
        for (int i = 2 * round; i < 2 + round; i++) begin
          pair[i] = new_connection();
          pair[i].hello = make_hello(1900 - 300 * i);
          void'(send(packet_of(pair[i], span(100, 60), 1'b0)));
          count(PACKET_IN, 1);
          count(KEYS_DERIVED, 1);
          expect_hello(pair[i], $sformatf("context %0d of a shared macro", i % 2));
        end
        wait_sent();
        wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 20000);
        wait_cycles(600);
        slow = pair[round];
        busy = pair[round + 1];
        backpressure_percent = 92;
        if (round == 0) begin
          void'(send(packet_of(slow, span(0, 100), 1'b0)));
          void'(send(packet_of(slow, span(160, 840), 1'b0)));
          void'(send(packet_of(slow, span(1000, slow.hello.size() - 1000), 1'b0)));
          count(PACKET_IN, 3);
        end else begin
          void'(send(packet_of(slow, span(0, 100), 1'b0)));
          count(PACKET_IN, 1);
        end
        wait_sent();
        cut(pieces, 160, busy.hello.size(), 12);
        shuffle_pieces(pieces);
        /* verilator unroll_disable */
        while (most_ranges(pieces, 1) > 7) begin
          shuffle_pieces(pieces);
        end
        /* verilator unroll_disable */
        for (int p = 0; p < pieces.size(); p += 4) begin
          int some [$];
          some.push_back(pieces[p]);
          some.push_back(pieces[p + 1]);
          if (p + 2 < pieces.size()) begin
            some.push_back(pieces[p + 2]);
            some.push_back(pieces[p + 3]);
          end
          void'(send(packet_of(busy, some, 1'b0)));
          count(PACKET_IN, 1);
        end
        // The busy context of round 0 completes in round 1
        if (round == 1) begin
          void'(send(packet_of(busy, span(0, 100), 1'b0)));
          count(PACKET_IN, 1);
        end
        wait_sent();
        /* verilator unroll_disable */
        while (delivery_cycle(slow) < 0) begin
          wait_cycles(50);
        end
        backpressure_percent = 0;
        wait_cycles(300);
      end
      wait_delivered();
    end
    backpressure_percent = 20;
  endtask

  // R3 and tag failures
  task automatic test_flowtag();
    Connection first;
    Connection later;
    Connection other;
    int pieces [$];
    HeaderShape shape;
    Packet packet;
    int live_before;
    int live_after;
    int contexts;
    gap_percent = 5;
    backpressure_percent = 20;
    reset_both(100.0);

    // Later Initial with the server's connection ID, after the keys are held
    first = new_connection();
    first.hello = make_hello(1000);
    void'(send(packet_of(first, span(0, 600), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(first, "flow-tag match after keys");
    wait_cycles(3000);
    other = new_connection();
    pieces = span(600, 400);
    shape = new();
    packet = seal(first.key, first.iv, first.hp, other.dcid, first.tag,
                  payload_of_pieces(first, pieces, 1'b0), first.next_pn++, shape, 1'b0);
    void'(send(packet));
    count(PACKET_IN, 1);
    wait_delivered();

    // The same while the first keys are still being derived
    first = new_connection();
    first.hello = make_hello(800);
    other = new_connection();
    void'(send(packet_of(first, span(0, 300), 1'b1)));
    pieces = span(300, 500);
    packet = seal(first.key, first.iv, first.hp, other.dcid, first.tag,
                  payload_of_pieces(first, pieces, 1'b1), first.next_pn++, shape, 1'b0);
    void'(send(packet));
    count(PACKET_IN, 2);
    count(KEYS_DERIVED, 1);
    expect_hello(first, "flow-tag match during derivation");
    wait_delivered();

    // A new connection on a live flow tag: fails on the matched keys, is
    // retried on its own connection ID and delivered
    first = new_connection();
    first.hello = make_hello(900);
    void'(send(packet_of(first, span(0, 450), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    wait_cycles(2500);
    later = new_connection();
    later.tag = first.tag;
    later.hello = make_hello(500);
    void'(send(whole_hello(later, 2, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(later, "retried after a flow-tag failure");
    wait_delivered();
    void'(send(packet_of(first, span(450, 450), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(first, "first of a shared flow tag");
    wait_delivered();

    // A retried packet that fails again is dropped and its entry freed
    first = new_connection();
    first.hello = make_hello(300);
    void'(send(packet_of(first, span(0, 100), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    wait_cycles(2500);
    later = new_connection();
    later.tag = first.tag;
    later.hello = make_hello(300);
    shape = new();
    void'(send(seal_for(later, payload_of_pieces(later, span(0, 300), 1'b0), 0, shape, 1'b1)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(TAG_FAIL, 1);
    wait_cycles(3000);
    void'(send(packet_of(first, span(100, 200), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(first, "after a double failure on its flow tag");
    wait_delivered();
    wait_cycles(300);

    // Forged Initial frees its entry
    read_status(live_before, contexts);
    first = new_connection();
    first.hello = make_hello(600);
    shape = new();
    void'(send(seal_for(first, payload_of_pieces(first, span(0, 600), 1'b0), 0, shape, 1'b1)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(TAG_FAIL, 1);
    wait_cycles(3500);
    read_status(live_after, contexts);
    if (live_after != live_before) begin
      fail($sformatf("forged Initial left its entry live (%0d entries, %0d before)", live_after, live_before));
    end
    void'(send(whole_hello(first, 1, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(first, "genuine after forged");
    wait_delivered();

    // Tag failure of one packet while others of the connection are in flight
    first = new_connection();
    first.hello = make_hello(1200);
    void'(send(packet_of(first, span(0, 500), 1'b1)));
    shape = new();
    void'(send(seal_for(first, payload_of_pieces(first, span(0, 1200), 1'b0), 0, shape, 1'b1)));
    void'(send(packet_of(first, span(500, 700), 1'b1)));
    count(PACKET_IN, 3);
    count(KEYS_DERIVED, 1);
    count(TAG_FAIL, 1);
    expect_hello(first, "completes past a failed packet");

    // A failure after a pass keeps the entry and its keys
    later = new_connection();
    later.hello = make_hello(700);
    void'(send(packet_of(later, span(0, 350), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    wait_cycles(2500);
    void'(send(seal_for(later, payload_of_pieces(later, span(350, 350), 1'b0), 0, shape, 1'b1)));
    count(PACKET_IN, 1);
    count(TAG_FAIL, 1);
    wait_cycles(800);
    void'(send(packet_of(later, span(350, 350), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(later, "failure after a pass");
    wait_delivered();
    wait_cycles(500);

    // The same rules on every table index
    age_out_all();
    check_counters();
    entry_sweep();
  endtask

  // Contexts, ranges, header and frame errors
  task automatic test_capacity();
    Connection held [$];
    Connection connection;
    Connection hostile;
    int pieces [$];
    int live;
    int contexts;
    int frames_dropped;
    HeaderShape shape;
    bytes_t payload;
    gap_percent = 5;
    backpressure_percent = 10;
    reset_both(100.0);

    // Seventeen incomplete ClientHellos: the last finds no context
    /* verilator unroll_disable */
    for (int k = 0; k < 17; k++) begin
      connection = new_connection();
      connection.hello = make_hello(random_range(400, 1500));
      pieces.delete();
      cut(pieces, 0, 200, 2);
      held.push_back(connection);
      void'(send(packet_of(connection, pieces, 1'b0)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
    end
    frames_dropped = pieces.size() / 2;
    count(NO_CONTEXT, frames_dropped);
    wait_sent();
    wait_counter(KEYS_DERIVED, 17, 60000);
    wait_cycles(3000);
    read_status(live, contexts);
    if (contexts != 16) begin
      fail($sformatf("%0d contexts in use with 17 open ClientHellos, expected 16", contexts));
    end

    // Nothing stalls: the first sixteen complete
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      void'(send(packet_of(held[k], span(200, held[k].hello.size() - 200), 1'b1)));
      count(PACKET_IN, 1);
      expect_hello(held[k], "one of sixteen contexts");
    end
    wait_delivered();
    wait_cycles(200);

    // The seventeenth completes once its data is sent again
    void'(send(packet_of(held[16], span(0, held[16].hello.size()), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(held[16], "seventeenth after resend");
    wait_delivered();

    // R7: 64 one-byte frames on one connection while another completes
    hostile = new_connection();
    hostile.hello = make_hello(600);
    pieces.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      pieces.push_back(2 * k);
      pieces.push_back(1);
    end
    void'(send(packet_of(hostile, pieces, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(RANGE_FULL, 56);
    connection = new_connection();
    connection.hello = make_hello(1300);
    pieces.delete();
    cut(pieces, 0, 1300, 8);
    shuffle_pieces(pieces);
    /* verilator unroll_disable */
    while (most_ranges(pieces, 0) > 8) begin
      shuffle_pieces(pieces);
    end
    void'(send(packet_of(connection, pieces, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(connection, "beside a hostile packet");
    wait_delivered();
    void'(send(whole_hello(hostile, 1, 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(hostile, "hostile connection after resend");
    wait_delivered();

    // Collision: two live entries hold both indexes of a third connection
    begin
      Connection a;
      Connection b;
      Connection c;
      bytes_t dcid;
      logic [31:0] tag;
      logic [5:0] x;
      logic [5:0] y;
      do begin
        x = 6'(random_range(0, 63));
        y = 6'(random_range(0, 63));
      end while (x == y || index_used[x] || index_used[y] || (x ^ y) == 0 || ((x ^ y) & 6'h01) == 0);
      index_used[x] = 1'b1;
      index_used[y] = 1'b1;
      dcid = dcid_at(x, y);
      tag = new_flow_tag(1'b1);
      a = new(connection_count++, dcid, tag);
      dcid = dcid_at(x, y);
      tag = new_flow_tag(1'b1);
      b = new(connection_count++, dcid, tag);
      dcid = dcid_at(x, y);
      tag = new_flow_tag(1'b1);
      c = new(connection_count++, dcid, tag);
      a.hello = make_hello(300);
      b.hello = make_hello(300);
      c.hello = make_hello(300);
      void'(send(packet_of(a, span(0, 100), 1'b0)));
      void'(send(packet_of(b, span(0, 100), 1'b0)));
      void'(send(packet_of(c, span(0, 300), 1'b0)));
      count(PACKET_IN, 3);
      count(KEYS_DERIVED, 2);
      count(DROP_COLLISION, 1);
      wait_sent();
      wait_counter(KEYS_DERIVED, 20, 20000);
      wait_cycles(1500);
      void'(send(packet_of(a, span(100, 200), 1'b0)));
      void'(send(packet_of(b, span(100, 200), 1'b0)));
      count(PACKET_IN, 2);
      expect_hello(a, "first of a colliding pair");
      expect_hello(b, "second of a colliding pair");
      wait_delivered();
      wait_cycles(200);
      // Delivered entries with nothing in flight are reused
      void'(send(packet_of(c, span(0, 300), 1'b0)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      expect_hello(c, "reusing a delivered entry");
      wait_delivered();
    end

    // Bad headers
    /* verilator unroll_disable */
    for (int k = 0; k < 9; k++) begin
      connection = new_connection();
      connection.hello = make_hello(200);
      shape = new();
      payload = payload_of_pieces(connection, span(0, 200), 1'b0);
      case (k)
        0: shape.version = 32'h6b33_43cf;
        1: shape.version = 32'hff00_001d;
        2: shape.first_byte = 8'he0;
        3: shape.first_byte = 8'h40;
        4: shape.dcid_length_override = 21;
        5: shape.scid_length = 21;
        6: shape.length_adjust = 19 - (shape.pn_length + payload.size() + 16);
        7: shape.length_adjust = 40;
        default: shape.token_length = 0;
      endcase
      if (k == 4) begin
        connection.dcid = random_bytes(21);
      end
      if (k == 8) begin
        // Token length running past the last byte received
        Packet packet;
        packet = new();
        packet.tag = connection.tag;
        append_word(packet.data, 256'h c1_00000001_08, 6);
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          packet.data.push_back(connection.dcid[i]);
        end
        append_word(packet.data, 256'h 00_4400, 3);
        append(packet.data, random_bytes(40));
        void'(send(packet));
      end else begin
        void'(send(seal(connection.key, connection.iv, connection.hp, connection.dcid, connection.tag,
                        payload, 0, shape, 1'b0)));
      end
      count(DROP_HEADER, 1);
    end

    // Packet sizes about 2,048 bytes
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      connection = new_connection();
      connection.hello = make_hello(1500);
      shape = new();
      void'(send(seal_for(connection, payload_of_pieces(connection, span(0, 1500), 1'b0), 2048 + k * 700, shape)));
      if (k == 0) begin
        count(PACKET_IN, 1);
        count(KEYS_DERIVED, 1);
        expect_hello(connection, "2,048-byte packet");
      end else begin
        count(DROP_SIZE, 1);
      end
    end

    // Unknown frame type ends parsing, earlier frames stay
    connection = new_connection();
    connection.hello = make_hello(500);
    payload = crypto_frame(connection.hello, 0, 200);
    append_word(payload, 256'h 08_0000, 3);
    append(payload, crypto_frame(connection.hello, 200, 300));
    shape = new();
    void'(send(seal_for(connection, payload, 0, shape)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(FRAME_ERROR, 1);
    wait_cycles(3000);
    void'(send(packet_of(connection, span(200, 300), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(connection, "after a frame error");

    // CRYPTO frame running past the payload
    connection = new_connection();
    connection.hello = make_hello(300);
    payload = crypto_frame(connection.hello, 0, 100);
    // Length 0x200 with 50 bytes left
    append_word(payload, 256'h 06_4064_4200, 5);
    /* verilator unroll_disable */
    for (int i = 100; i < 150; i++) begin
      payload.push_back(connection.hello[i]);
    end
    shape = new();
    void'(send(seal(connection.key, connection.iv, connection.hp, connection.dcid, connection.tag,
                    payload, connection.next_pn++, shape, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(FRAME_ERROR, 1);
    wait_cycles(3000);
    void'(send(packet_of(connection, span(100, 200), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(connection, "after an overlong frame");

    // Not a ClientHello
    connection = new_connection();
    connection.hello = make_hello(300);
    connection.hello[0] = 8'h02;
    void'(send(whole_hello(connection, 1, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(HELLO_BAD_TYPE, 1);

    // A 2,048-byte ClientHello whose last frame ends exactly at byte 2,048
    connection = new_connection();
    connection.hello = make_hello(2048);
    void'(send(packet_of(connection, span(1000, 1040), 1'b0)));
    void'(send(packet_of(connection, span(2040, 8), 1'b0)));
    void'(send(packet_of(connection, span(0, 1000), 1'b0)));
    count(PACKET_IN, 3);
    count(KEYS_DERIVED, 1);
    expect_hello(connection, "2,048 bytes ending at the limit");

    // A frame ending at byte 2,049 is oversize, whatever its offset bits
    connection = new_connection();
    connection.hello = make_hello(2060);
    void'(send(packet_of(connection, span(2044, 5), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(HELLO_OVERSIZE, 1);
    wait_delivered();

    // Declared length over 2,048 bytes, and a frame ending past 2,048
    connection = new_connection();
    connection.hello = make_hello(2060);
    void'(send(packet_of(connection, span(0, 300), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(HELLO_OVERSIZE, 1);
    connection = new_connection();
    connection.hello = make_hello(2100);
    void'(send(packet_of(connection, span(2040, 20), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(HELLO_OVERSIZE, 1);
    wait_delivered();
    wait_cycles(6000);
  endtask

  // R5 and R6: aging against the derivation queue, and timeout rewrites
  task automatic test_aging();
    Connection queue [$];
    Connection connection;
    Connection stale;
    int live;
    int contexts;
    int allocations;
    logic [31:0] timeout_value;
    gap_percent = 5;
    backpressure_percent = 20;
    reset_both(100.0);
    read_expect(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET, 32'h0000_ffff);
    allocations = 0;

    // R6: timeout rewritten between values whose bits all differ
    fork
      random_traffic(8, 1'b1);
      begin
        /* verilator unroll_disable */
        for (int k = 0; k < 24; k++) begin
          timeout_value = (k % 2 == 0) ? 32'h0000_8000 : 32'h0000_7fff;
          apb_write(ADDRESS_AGE_TIMEOUT, timeout_value);
          read_expect(ADDRESS_AGE_TIMEOUT, timeout_value, 32'h0000_ffff);
          wait_cycles(random_range(100, 900));
        end
      end
    join
    wait_delivered();
    allocations += 8;

    // R5: timeout of two units against eight queued derivations
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd2);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      // Last two differ in index parity, as two indexes of one ID do
      connection = new_connection(1'b1, 0, (k < 6) ? -1 : k % 2);
      connection.hello = make_hello(random_range(300, 1200));
      queue.push_back(connection);
      void'(send(whole_hello(connection, 2, 1'b1, 1200)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      expect_hello(connection, "queued derivation with short timeout");
    end
    allocations += 8;
    wait_cycles(6000);

    // Both indexes of a new connection held by aged entries still deriving
    begin
      Connection blocked;
      bytes_t dcid;
      logic [31:0] tag;
      dcid = dcid_at(dcid_h0(queue[7].dcid), dcid_h0(queue[6].dcid));
      tag = new_flow_tag(1'b1);
      blocked = new(connection_count++, dcid, tag);
      blocked.hello = make_hello(200);
      void'(send(whole_hello(blocked, 1, 1'b0)));
      count(PACKET_IN, 1);
      count(DROP_COLLISION, 1);
    end
    wait_delivered();

    // Expiry while packets are in the lanes
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd1);
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      connection = new_connection();
      connection.hello = make_hello(1800);
      void'(send(packet_of(connection, span(900, 900), 1'b0, 1200)));
      void'(send(packet_of(connection, span(0, 900), 1'b0, 1200)));
      count(PACKET_IN, 2);
      count(KEYS_DERIVED, 1);
      expect_hello(connection, "aged with packets in flight");
    end
    allocations += 3;
    wait_delivered();

    // An idle incomplete connection ages out with its context
    stale = new_connection();
    stale.hello = make_hello(1000);
    void'(send(packet_of(stale, span(0, 500), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    allocations += 1;
    wait_cycles(8000);
    read_status(live, contexts);
    if (contexts != 0) begin
      fail("context of an aged connection not freed");
    end
    void'(send(packet_of(stale, span(500, 500), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    allocations += 1;
    wait_cycles(8000);

    // Everything ages out at the end
    count(ENTRY_AGED, allocations);
    read_status(live, contexts);
    if (live != 0 || contexts != 0) begin
      fail($sformatf("%0d entries and %0d contexts left after aging", live, contexts));
    end

    ready_entry_beside_aged_word();
  endtask

  // A new ID whose first index holds a ready entry that has not aged must
  // take its free second index, also when the word there still carries the
  // timestamp of an entry that aged out. Six units keep the ready entry
  // young through its key derivation and let the other one age.
  task automatic ready_entry_beside_aged_word();
    Connection gone;
    Connection ready;
    Connection newcomer;
    bytes_t dcid;
    logic [31:0] tag;
    logic [5:0] x;
    logic [5:0] y;
    int live;
    int contexts;
    pick_index_pair(x, y, index_used);
    index_used[x] = 1'b1;
    index_used[y] = 1'b1;
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd6);

    // Entry at the second index ages out
    dcid = dcid_for_index(y, random_range(8, 20));
    tag = new_flow_tag(1'b1);
    gone = new(connection_count++, dcid, tag);
    void'(send(keepalive_of(gone, 0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    count(ENTRY_AGED, 1);
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 20000);
    wait_live(0, 12000, "after the entry at the second index aged");

    // Ready connection at the first index
    dcid = dcid_for_index(x, random_range(8, 20));
    tag = new_flow_tag(1'b1);
    ready = new(connection_count++, dcid, tag);
    ready.hello = make_hello(random_range(600, 1200));
    void'(send(packet_of(ready, span(0, 300), 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 20000);
    wait_cycles(800);

    // New ID on both indexes
    dcid = dcid_at(x, y);
    tag = new_flow_tag(1'b1);
    newcomer = new(connection_count++, dcid, tag);
    newcomer.hello = make_hello(random_range(200, 600));
    void'(send(whole_hello(newcomer, 1, 1'b0)));
    count(PACKET_IN, 1);
    count(KEYS_DERIVED, 1);
    expect_hello(newcomer, "new ID beside a ready entry");
    wait_sent();
    wait_cycles(200);
    read_status(live, contexts);
    if (live != 2) begin
      fail($sformatf("%0d live entries after a new ID whose first index holds a ready entry that has not aged, 2 expected",
                     live));
    end

    // The ready connection keeps its entry and context
    void'(send(packet_of(ready, span(300, ready.hello.size() - 300), 1'b0)));
    count(PACKET_IN, 1);
    expect_hello(ready, "ready entry beside an aged word");
    wait_delivered();
  endtask

  // Pieces in order, a new packet whenever one would carry over 900 bytes
  function automatic int send_pieces(input Connection connection, input int pieces[$]);
    int packet_pieces [$];
    int bytes;
    int packets;
    int split_pieces [$];
    bytes = 0;
    packets = 0;
    // Long pieces in two, to keep every packet well inside 2,048 bytes
    /* verilator unroll_disable */
    for (int p = 0; p < pieces.size(); p += 2) begin
      if (pieces[p + 1] > 1000) begin
        split_pieces.push_back(pieces[p]);
        split_pieces.push_back(pieces[p + 1] / 2);
        split_pieces.push_back(pieces[p] + pieces[p + 1] / 2);
        split_pieces.push_back(pieces[p + 1] - pieces[p + 1] / 2);
      end else begin
        split_pieces.push_back(pieces[p]);
        split_pieces.push_back(pieces[p + 1]);
      end
    end
    pieces = split_pieces;
    /* verilator unroll_disable */
    for (int p = 0; p < pieces.size(); p += 2) begin
      if (bytes > 0 && bytes + pieces[p + 1] > 900) begin
        void'(send(packet_of(connection, packet_pieces, 1'b1)));
        packets++;
        packet_pieces.delete();
        bytes = 0;
      end
      packet_pieces.push_back(pieces[p]);
      packet_pieces.push_back(pieces[p + 1]);
      bytes += pieces[p + 1];
    end
    if (bytes > 0) begin
      void'(send(packet_of(connection, packet_pieces, 1'b1)));
      packets++;
    end
    return packets;
  endfunction

  // 64 connections one at a time, each holding disjoint ranges before it
  // completes, so that far more range words pass through the pool than it has
  task automatic test_sequential();
    Connection connection;
    Connection previous;
    gap_percent = 15;
    backpressure_percent = 40;
    reset_both(100.0);
    previous = null;
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      connection = new_connection(1'b0);
      if (previous != null && k % 8 == 7) begin
        connection.tag = previous.tag;
      end
      connection.hello = make_hello(random_range(60, 1900));
      if (chance(20)) begin
        int split;
        split = random_range(1, connection.hello.size() - 1);
        void'(send(packet_of(connection, span(split, connection.hello.size() - split), 1'b1)));
        void'(send(packet_of(connection, span(0, split), 1'b1)));
        count(PACKET_IN, 2);
      end else begin
        // Alternate pieces first, so that the context holds disjoint ranges
        int pieces [$];
        int first_group [$];
        int second_group [$];
        cut(pieces, 0, connection.hello.size(), random_range(3, 6));
        /* verilator unroll_disable */
        for (int p = 0; p < pieces.size(); p += 2) begin
          if ((p / 2) % 2 == 1) begin
            first_group.push_back(pieces[p]);
            first_group.push_back(pieces[p + 1]);
          end else begin
            second_group.push_back(pieces[p]);
            second_group.push_back(pieces[p + 1]);
          end
        end
        count(PACKET_IN, send_pieces(connection, first_group));
        count(PACKET_IN, send_pieces(connection, second_group));
      end
      count(KEYS_DERIVED, 1);
      expect_hello(connection, "one at a time");
      wait_delivered();
      wait_cycles(100);
      if (k % 16 == 5) begin
        void'(send(whole_hello(connection, 1, 1'b0)));
        count(PACKET_IN, 1);
        count(DROP_DELIVERED, 1);
        wait_sent();
        wait_cycles(200);
      end
      previous = connection;
    end
  endtask

  // APB registers
  task automatic check_registers();
    logic [31:0] data;
    logic [11:0] unmapped [6] = '{12'h010, 12'h03c, 12'h080, 12'h100, 12'h800, 12'hffc};
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_SCRATCH, 32'h0);
    apb_write(ADDRESS_SCRATCH, 32'ha5c3_0f96);
    read_expect(ADDRESS_SCRATCH, 32'ha5c3_0f96);
    apb_write(ADDRESS_SCRATCH, 32'h5a3c_f069);
    read_expect(ADDRESS_SCRATCH, 32'h5a3c_f069);
    read_expect(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET, 32'h0000_ffff);
    read_expect(ADDRESS_STATUS, 32'h0);

    // Read-only registers ignore writes without error
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_STATUS, 32'hffff_ffff);
    apb_write(ADDRESS_COUNTER + 12'd4 * 13, 32'h1234_5678);
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_COUNTER + 12'd4 * 13, 32'h0);
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) begin
      read_expect(ADDRESS_COUNTER + 12'(4 * n), 32'h0);
    end

    // Unmapped addresses
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    apb_write(ADDRESS_AGE_TIMEOUT, 32'hffff_1234);
    read_expect(ADDRESS_AGE_TIMEOUT, 32'h0000_1234, 32'h0000_ffff);
    apb_write(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET);
  endtask

  // rst_n alone and with presetn, in mid-packet and during register access
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    bit aborted;
    gap_percent = 10;
    backpressure_percent = 30;

    // Both at the minimum length from the start state
    rst_n = 1'b0;
    presetn = 1'b0;
    @(negedge pclk);
    #40.0;
    forget_core_state();
    checking = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, '0, data, error, aborted, 1'b1);
    if (error || aborted || data != ID_VALUE) begin
      fail("ID access in the first cycle after both resets");
    end
    wait_core_ready();

    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      $display("reset_core round %0d", round);
      // Traffic, then rst_n alone in mid-packet
      fork
        random_traffic(10, 1'b1);
        begin
          wait_mid_packet(next_packet_id + random_range(1, 5));
          #(random_range(0, 900) / 1000.0);
          traffic_stop = 1'b1;
          rst_n = 1'b0;
          if (round == 1) begin
            // Core registers in error while the core is in reset
            apb_read(ADDRESS_AGE_TIMEOUT, data, 1'b1);
            apb_write(ADDRESS_AGE_TIMEOUT, 32'h7, 1'b1);
            apb_read(ADDRESS_COUNTER, data, 1'b1);
            apb_read(ADDRESS_STATUS, data, 1'b1);
            read_expect(ADDRESS_ID, ID_VALUE);
            apb_write(ADDRESS_SCRATCH, 32'h1357_9bdf);
            read_expect(ADDRESS_SCRATCH, 32'h1357_9bdf);
          end else begin
            #(40.0 + round * 13.7);
          end
          forget_core_state();
          @(negedge pclk);
          rst_n = 1'b1;
          // Access in the first pclk cycle after rst_n ends
          apb_transfer(1'b1, ADDRESS_AGE_TIMEOUT, 32'h55, data, error, aborted, 1'b1);
          wait_core_ready();
          apb_read(ADDRESS_AGE_TIMEOUT, data);
          if (error ? (data[15:0] != 16'h0400) : (data[15:0] != 16'h0055 && data[15:0] != 16'h0400)) begin
            fail($sformatf("AGE_TIMEOUT %h after a write in the first cycle after reset (pslverr %0d)",
                           data, error));
          end
          apb_write(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET);
          /* verilator unroll_disable */
          for (int n = 0; n < 16; n++) begin
            logic [31:0] value;
            apb_read(ADDRESS_COUNTER + 12'(4 * n), value);
            if (value != 0) begin
              fail($sformatf("counter %s is %0d right after core reset", counter_names[n], value));
            end
          end
        end
      join
      // Queued traffic was lost in reset: send fresh connections
      traffic_stop = 1'b0;
      forget_core_state();
      random_traffic(5, 1'b1);
      wait_delivered();
      check_counters();
      check_contexts_free();
    end

    // An access taken up at the last pclk edge of the core reset fails, and
    // one taken up at the third edge after rst_n rises completes, since the
    // synchronizer takes the rise at the first edge in simulation. At the
    // first and second edges only a consistent outcome is checked.
    /* verilator unroll_disable */
    for (int edge_number = 0; edge_number <= 3; edge_number++) begin
      /* verilator unroll_disable */
      for (int write = 0; write < 2; write++) begin
        logic [31:0] written;
        bit expect_error;
        written = 32'h0000_0100 + 32'(16 * edge_number + write);
        expect_error = edge_number < 3;
        apb_write(ADDRESS_AGE_TIMEOUT, 32'h0000_0077);
        @(posedge pclk);
        #1.0;
        rst_n = 1'b0;
        repeat (5) @(posedge pclk);
        fork
          begin
            repeat (3) @(posedge pclk);
            #2.0;
            rst_n = 1'b1;
          end
          begin
            // Setup phase ends at the pclk edge numbered from the rise
            /* verilator unroll_disable */
            repeat (2 + edge_number) @(posedge pclk);
            @(negedge pclk);
            apb_transfer(write[0], ADDRESS_AGE_TIMEOUT, written, data, error, aborted, 1'b1);
          end
        join
        forget_core_state();
        if ((edge_number == 0 || edge_number == 3) && error != expect_error || aborted) begin
          fail($sformatf("core %s taken up at pclk edge %0d after rst_n rises: pslverr %0d, expected %0d",
                         write ? "write" : "read", edge_number, error, expect_error));
        end
        if (!write && data[15:0] != (error ? 16'h0000 : 16'h0400)) begin
          fail($sformatf("AGE_TIMEOUT read %h at pclk edge %0d after rst_n rises", data, edge_number));
        end
        wait_core_ready();
        read_expect(ADDRESS_AGE_TIMEOUT, (write && !error) ? written : AGE_TIMEOUT_RESET, 32'h0000_ffff);
      end
    end
  endtask

  // presetn alone, and each reset at each cycle of a core register transfer
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit aborted;
    int transfer_cycles;
    gap_percent = 10;
    backpressure_percent = 30;
    reset_both(40.0);
    wait_core_ready();
    check_registers();

    // presetn alone in mid-traffic: core state and counts stay
    apb_write(ADDRESS_AGE_TIMEOUT, 32'h0000_3456);
    apb_write(ADDRESS_SCRATCH, 32'hdead_beef);
    fork
      random_traffic(8, 1'b1);
      begin
        int first_packet;
        first_packet = next_packet_id;
        /* verilator unroll_disable */
        for (int k = 0; k < 3; k++) begin
          wait_mid_packet(first_packet + 2 * k + 1);
          presetn = 1'b0;
          #(40.0 + k * 7.3);
          @(negedge pclk);
          presetn = 1'b1;
          apb_transfer(1'b0, ADDRESS_SCRATCH, '0, data, error, aborted, 1'b1);
          if (error || aborted || data != 0) begin
            fail($sformatf("SCRATCH %h (pslverr %0d) in the first cycle after presetn", data, error));
          end
          read_expect(ADDRESS_AGE_TIMEOUT, 32'h0000_3456, 32'h0000_ffff);
          read_expect(ADDRESS_ID, ID_VALUE);
        end
      end
    join
    wait_delivered();
    check_counters();

    // Length of a core register transfer in pclk cycles
    begin
      longint start;
      start = cycle;
      read_expect(ADDRESS_AGE_TIMEOUT, 32'h0000_3456, 32'h0000_ffff);
      transfer_cycles = int'((cycle - start) * period_ns / 10.0) + 2;
    end

    // rst_n at each clk cycle of a transfer, presetn and both at each pclk cycle
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      steps = (kind == 0) ? int'(transfer_cycles * 10.0 / period_ns) : transfer_cycles;
      $display("reset_apb sweep %0d, %0d steps", kind, steps);
      /* verilator unroll_disable */
      for (int offset = 0; offset <= steps; offset++) begin
        bit write;
        logic [31:0] previous_value;
        write = offset % 2;
        previous_value = 32'h0000_3456;
        apb_write(ADDRESS_AGE_TIMEOUT, previous_value);
        @(negedge pclk);
        fork
          apb_transfer(write, ADDRESS_AGE_TIMEOUT, 32'h0000_00a5, data, error, aborted, 1'b1);
          begin
            if (kind == 0) begin
              /* verilator unroll_disable */
              repeat (offset) @(posedge clk);
              #(period_ns / 4.0);
              rst_n = 1'b0;
              #40.0;
              rst_n = 1'b1;
            end else begin
              /* verilator unroll_disable */
              repeat (offset) @(negedge pclk);
              presetn = 1'b0;
              if (kind == 2) begin
                rst_n = 1'b0;
              end
              /* verilator unroll_disable */
              repeat (4) @(negedge pclk);
              presetn = 1'b1;
              rst_n = 1'b1;
            end
          end
        join
        forget_core_state();
        wait_core_ready();
        apb_read(ADDRESS_AGE_TIMEOUT, value);
        if (kind == 1) begin
          // The core keeps its value, and takes a write that completed
          if (write && !aborted ? (error || value[15:0] != 16'h00a5)
                                : (value[15:0] != previous_value[15:0] && !(write && value[15:0] == 16'h00a5))) begin
            fail($sformatf("AGE_TIMEOUT %h after presetn at offset %0d (pslverr %0d, aborted %0d)",
                           value, offset, error, aborted));
          end
          if (!write && !aborted && (error || data[15:0] != previous_value[15:0])) begin
            fail($sformatf("AGE_TIMEOUT read %h before presetn at offset %0d", data, offset));
          end
        end else if (kind == 2) begin
          if (value[15:0] != 16'h0400) begin
            fail($sformatf("AGE_TIMEOUT %h after both resets at offset %0d", value, offset));
          end
        end else begin
          if (value[15:0] != 16'h0400 && !(write && !error && value[15:0] == 16'h00a5)) begin
            fail($sformatf("AGE_TIMEOUT %h after rst_n at offset %0d (pslverr %0d)", value, offset, error));
          end
          if (!write && !error && data[15:0] != previous_value[15:0] && data[15:0] != 16'h0400) begin
            fail($sformatf("AGE_TIMEOUT read %h during rst_n at offset %0d", data, offset));
          end
        end
        if (!aborted && error && data != 0) begin
          fail("read data not zero with pslverr");
        end
        // Both sides of the handshake usable again
        apb_write(ADDRESS_AGE_TIMEOUT, 32'h0000_0321);
        read_expect(ADDRESS_AGE_TIMEOUT, 32'h0000_0321, 32'h0000_ffff);
        read_expect(ADDRESS_ID, ID_VALUE);
      end
    end

    // Traffic after the last reset
    forget_core_state();
    read_expect(ADDRESS_COUNTER + 12'd4 * PACKET_IN, 32'h0);
    random_traffic(6, 1'b1);
    wait_delivered();
  endtask

  // Sustained held-key traffic with split post-quantum ClientHellos
  task automatic test_workload();
    Connection filler [$];
    Connection measured [$];
    Packet packets [$];
    int ids [$];
    int marker;
    longint payload_total;
    real figure;
    gap_percent = 0;
    backpressure_percent = 0;
    reset_both(100.0);

    // Warm the connections: keys held, no context taken
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      Connection connection;
      connection = new_connection();
      void'(send(keepalive_of(connection, 100)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      if (k < 2) begin
        filler.push_back(connection);
      end else begin
        measured.push_back(connection);
      end
    end

    // Build every packet ahead, so that the stream never waits on the bench
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      packets.push_back(keepalive_of(filler[k % 2], 1200));
    end
    /* verilator unroll_disable */
    foreach (measured[k]) begin
      int split;
      measured[k].hello = make_hello(random_range(1650, 1750));
      // First packet carries as much as fits in 1,200 bytes
      split = 1200 - 16 - (14 + measured[k].dcid.size()) - 7;
      packets.push_back(packet_of(measured[k], span(0, split), 1'b0, 1200));
      packets.push_back(packet_of(measured[k], span(split, measured[k].hello.size() - split), 1'b0, 1200));
      expect_hello(measured[k], "workload");
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      packets.push_back(keepalive_of(filler[k % 2], 1200));
    end
    wait_sent();
    wait_counter(KEYS_DERIVED, 12, 40000);
    wait_cycles(1000);

    /* verilator unroll_disable */
    foreach (packets[k]) begin
      ids.push_back(send(packets[k]));
      count(PACKET_IN, 1);
    end
    wait_delivered();
    wait_sent();

    // First measured packet follows the ten lead-in packets
    payload_total = 0;
    /* verilator unroll_disable */
    for (int k = 10; k < 10 + 2 * measured.size(); k++) begin
      payload_total += payload_of[ids[k]];
    end
    marker = ids[10 + 2 * measured.size()];
    figure = real'(accept_first[marker] - accept_first[ids[10]]) * 32.0 / real'(payload_total);
    $display("FIGURE payload_cycles_per_32_bytes %0.2f", figure);
    // Sustained-traffic window, for the activity that gives power
    $display("FIGURE workload_start_ns %0.3f", accept_first_time[ids[10]]);
    $display("FIGURE workload_end_ns %0.3f", accept_first_time[marker]);
    if (figure > 40.0) begin
      fail("throughput far below the specification");
    end
    wait_cycles(2000);
  endtask

  // One CRYPTO frame with fixed field sizes, so that the packets of every
  // trial have the same layout
  function automatic Packet fixed_hello_packet(input Connection connection, input int target);
    HeaderShape shape;
    bytes_t payload;
    shape = new();
    payload.push_back(8'h06);
    append(payload, varint(0, 1));
    append(payload, varint(longint'(connection.hello.size()), 2));
    append(payload, connection.hello);
    return seal_for(connection, payload, target, shape);
  endfunction

  // Reads KEYS_DERIVED back to back, from the given delay after the start,
  // until it passes the given count. The key set was written after the
  // setup phase of the last read that missed it (low) and before pready of
  // the first read that shows it (high), in cycles from the start.
  task automatic bound_key_set(input longint start, input int delay, input int derived,
                               output longint low, output longint high);
    logic [31:0] value;
    low = 0;
    /* verilator unroll_disable */
    while (cycle < start + longint'(delay)) begin
      @(posedge clk);
    end
    forever begin
      apb_read(ADDRESS_COUNTER + 12'(4 * KEYS_DERIVED), value);
      if (int'(value) > derived) begin
        break;
      end
      low = apb_setup_end_cycle - start;
      if (cycle - start > 20000) begin
        fail("key set not in the table 20,000 cycles after the packet's last beat");
      end
    end
    high = apb_ready_cycle - start;
  endtask

  task automatic wait_accepted(input int id);
    /* verilator unroll_disable */
    while (!accept_last.exists(id)) begin
      @(posedge clk);
    end
  endtask

  // Key latency from the last beat of a new connection's first packet to
  // its key set in the table, first on an idle block, then with both lanes
  // busy on held-key packets
  task automatic test_key_latency();
    Connection filler [$];
    longint low [$];
    longint high [$];
    longint delivered [$];
    longint slowest;
    longint bound_low;
    longint bound_high;
    longint loaded_high;
    longint interval;
    int trials;
    bit background_on;
    gap_percent = 0;
    backpressure_percent = 0;
    trials = 12;
    reset_both(100.0);

    // Without contention: one derivation at a time and both lanes idle.
    // The send and the first read are placed at random, so that the reads
    // of the trials sample at different points of the poll period.
    /* verilator unroll_disable */
    for (int t = 0; t < trials; t++) begin
      Connection fresh;
      int id;
      int derived;
      longint start;
      longint low_trial;
      longint high_trial;
      fresh = new_connection(1'b1, 12);
      fresh.hello = make_hello(64);
      derived = expected_low[KEYS_DERIVED];
      wait_cycles(random_range(0, 100));
      id = send(fixed_hello_packet(fresh, 0));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      expect_hello(fresh, "new connection on an idle block");
      wait_accepted(id);
      start = accept_last[id];
      bound_key_set(start, random_range(1600, 1700), derived, low_trial, high_trial);
      wait_delivered(20000);
      low.push_back(low_trial);
      high.push_back(high_trial);
      delivered.push_back(delivery_cycle(fresh) - start);
      $display("key latency trial %0d: key set after %0d to %0d cycles, ClientHello after %0d",
               t, low_trial, high_trial, delivered[t]);
      wait_cycles(300);
    end

    // The packets are alike, so the cycles from key set to ClientHello are
    // the same in every trial, and the delivery times carry each trial's
    // bounds over to the slowest trial
    slowest = 0;
    /* verilator unroll_disable */
    foreach (delivered[t]) begin
      if (delivered[t] > slowest) begin
        slowest = delivered[t];
      end
    end
    bound_low = 0;
    bound_high = 64'd1 << 40;
    /* verilator unroll_disable */
    foreach (delivered[t]) begin
      if (low[t] + slowest - delivered[t] > bound_low) begin
        bound_low = low[t] + slowest - delivered[t];
      end
      if (high[t] + slowest - delivered[t] < bound_high) begin
        bound_high = high[t] + slowest - delivered[t];
      end
    end
    $display("key latency without contention: %0d to %0d cycles", bound_low, bound_high);
    if (bound_low > bound_high) begin
      fail("key-latency bounds disagree, so key set to ClientHello differs between trials");
    end

    // Fillers for the background, with their keys held
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      Connection connection;
      connection = new_connection(1'b1, 12);
      void'(send(keepalive_of(connection, 100)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      filler.push_back(connection);
    end
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 10000);
    wait_cycles(1000);

    // Lane rate: ten back-to-back held-key packets through a full buffer
    begin
      int ids [$];
      /* verilator unroll_disable */
      for (int k = 0; k < 14; k++) begin
        ids.push_back(send(keepalive_of(filler[k % 2], 1200)));
        count(PACKET_IN, 1);
      end
      wait_sent();
      interval = (accept_first[ids[13]] - accept_first[ids[9]]) / 4;
      if (interval < 40) begin
        interval = 40;
      end
      // Let the buffer drain, so that the background starts with no queue
      wait_cycles(int'(interval) * 12);
    end

    // Background just below the lane rate keeps both lanes busy with a short queue
    background_on = 1'b1;
    loaded_high = 0;
    fork
      begin
        int k;
        k = 0;
        /* verilator unroll_disable */
        while (background_on) begin
          void'(send(keepalive_of(filler[k % 2], 1200)));
          count(PACKET_IN, 1);
          k++;
          wait_cycles(int'(interval * 11 / 10));
        end
      end
      begin
        wait_cycles(3000);
        /* verilator unroll_disable */
        for (int t = 0; t < 4; t++) begin
          Connection fresh;
          int id;
          int derived;
          longint start;
          longint low_trial;
          longint high_trial;
          fresh = new_connection(1'b1, 12);
          fresh.hello = make_hello(900);
          derived = expected_low[KEYS_DERIVED];
          wait_cycles(random_range(0, int'(interval)));
          id = send(fixed_hello_packet(fresh, 1200));
          count(PACKET_IN, 1);
          count(KEYS_DERIVED, 1);
          expect_hello(fresh, "new connection under load");
          wait_accepted(id);
          start = accept_last[id];
          bound_key_set(start, random_range(1600, 1700), derived, low_trial, high_trial);
          wait_delivered(20000);
          $display("key latency under load, trial %0d: key set after %0d to %0d cycles", t, low_trial,
                   high_trial);
          if (high_trial > loaded_high) begin
            loaded_high = high_trial;
          end
        end
        background_on = 1'b0;
      end
    join
    wait_sent();
    wait_cycles(3000);
    $display("FIGURE key_latency_cycles %0d", bound_high);
    $display("FIGURE key_latency_loaded_cycles %0d", loaded_high);
    if (bound_high > 20000 || loaded_high > 20000) begin
      fail("key latency far beyond the specification");
    end
  endtask

  // Every table index, from an empty table: forged packets among valid
  // ones, then alone
  task automatic entry_sweep();
    Connection table_connections [64];
    int order [$];
    int live;
    int contexts;
    cycle_limit = cycle + 400000;
    /* verilator unroll_disable */
    for (int e = 0; e < 64; e++) begin
      order.push_back(e);
    end

    // One connection per index, opened by a packet without CRYPTO data.
    // Two forged packets fail beside it, so every entry is kept.
    shuffle_ints(order);
    /* verilator unroll_disable */
    foreach (order[k]) begin
      HeaderShape shape;
      Packet opening;
      int target;
      table_connections[k] = connection_at(6'(order[k]));
      target = random_range(0, 3) * 120;
      shape = new();
      opening = keepalive_of(table_connections[k], target);
      void'(send(opening));
      void'(send(seal_for(table_connections[k], payload_of_pieces(table_connections[k], span(0, 0), 1'b0),
                          opening.data.size(), shape, 1'b1)));
      void'(send(seal_for(table_connections[k], payload_of_pieces(table_connections[k], span(0, 0), 1'b0),
                          target + 60, shape, 1'b1)));
      count(PACKET_IN, 3);
      count(KEYS_DERIVED, 1);
      count(TAG_FAIL, 2);
      /* verilator unroll_disable */
      while (transmit.size() > 120) begin
        @(posedge clk);
      end
    end
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 200000);
    wait_cycles(1000);

    // Groups of eight: ClientHello pieces and forged packets of the
    // group in random order, so that packets of different entries leave
    // in the same few cycles. Each entry has passed a packet already. A
    // forged packet must not follow the piece that closes its ClientHello,
    // since it would then be dropped as delivered.
    /* verilator unroll_disable */
    for (int group = 0; group < 8; group++) begin
      Packet packets [$];
      int owner [$];
      int kind [$];
      int slots [$];
      /* verilator unroll_disable */
      for (int j = 0; j < 8; j++) begin
        Connection connection;
        HeaderShape shape;
        int pieces [$];
        int target;
        connection = table_connections[8 * group + j];
        connection.hello = make_hello(random_range(120, 700));
        cut(pieces, 0, connection.hello.size(), random_range(2, 4));
        target = random_range(0, 2) * 150;
        /* verilator unroll_disable */
        for (int p = 0; p < pieces.size(); p += 2) begin
          packets.push_back(packet_of(connection, span(pieces[p], pieces[p + 1]), 1'b0, target));
          owner.push_back(j);
          kind.push_back(p == 0 ? 2 : 0);
        end
        /* verilator unroll_disable */
        for (int f = 0; f < 2; f++) begin
          shape = new();
          packets.push_back(seal_for(connection, payload_of_pieces(connection, span(0, 0), 1'b0),
                                     target, shape, 1'b1));
          owner.push_back(j);
          kind.push_back(1);
        end
        count(PACKET_IN, pieces.size() / 2 + 2);
        count(TAG_FAIL, 2);
        expect_hello(connection, $sformatf("entry %0d among forged packets", order[8 * group + j]));
      end
      /* verilator unroll_disable */
      foreach (packets[i]) begin
        slots.push_back(i);
      end
      shuffle_ints(slots);
      // Each closing piece moves to the latest position of its connection
      /* verilator unroll_disable */
      for (int j = 0; j < 8; j++) begin
        int closer;
        int latest;
        closer = -1;
        latest = -1;
        /* verilator unroll_disable */
        foreach (slots[i]) begin
          if (owner[slots[i]] == j) begin
            if (kind[slots[i]] == 2) begin
              closer = i;
            end
            latest = i;
          end
        end
        if (closer != latest) begin
          int swap;
          swap = slots[closer];
          slots[closer] = slots[latest];
          slots[latest] = swap;
        end
      end
      /* verilator unroll_disable */
      foreach (slots[i]) begin
        void'(send(packets[slots[i]]));
      end
      wait_delivered();
    end
    wait_sent();
    wait_delivered(300000);
    wait_cycles(500);
    read_status(live, contexts);
    if (live != 64 || contexts != 0) begin
      fail($sformatf("%0d live entries and %0d contexts after 64 deliveries, 64 and 0 expected",
                     live, contexts));
    end

    // A forged Initial alone takes over each delivered entry and frees it
    shuffle_ints(order);
    /* verilator unroll_disable */
    foreach (order[k]) begin
      Connection connection;
      HeaderShape shape;
      connection = connection_at(6'(order[k]));
      connection.hello = make_hello(100);
      shape = new();
      void'(send(seal_for(connection, payload_of_pieces(connection, span(0, 100), 1'b0),
                          random_range(0, 400), shape, 1'b1)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      count(TAG_FAIL, 1);
      /* verilator unroll_disable */
      while (transmit.size() > 60) begin
        @(posedge clk);
      end
    end
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 200000);
    wait_live(0, 3000, "after a forged Initial on every entry");
  endtask

  // ===========================================================================
  // Entry state on every index
  // ===========================================================================

  // Another flow tag on the same flow-tag index
  function automatic logic [31:0] tag_beside(input logic [31:0] tag);
    logic [31:0] candidate;
    candidate = random32();
    /* verilator unroll_disable */
    while (flow_index(candidate) != flow_index(tag) || candidate == tag) begin
      candidate = random32();
    end
    return candidate;
  endfunction

  // Two free indexes that are the two table indexes of some connection ID
  task automatic pick_index_pair(output logic [5:0] x, output logic [5:0] y, input bit avoid [64]);
    do begin
      x = 6'(random_range(0, 63));
      y = 6'(random_range(0, 63));
    end while (x == y || avoid[x] || avoid[y] || ((x ^ y) & 6'h01) == 0);
  endtask

  // Opens held connections with a packet without CRYPTO data and waits for
  // their keys
  task automatic open_held(input Connection connections [$]);
    /* verilator unroll_disable */
    foreach (connections[k]) begin
      void'(send(keepalive_of(connections[k], random_range(0, 2) * 150)));
      count(PACKET_IN, 1);
      count(KEYS_DERIVED, 1);
      /* verilator unroll_disable */
      while (transmit.size() > 120) begin
        @(posedge clk);
      end
    end
    wait_sent();
    wait_counter(KEYS_DERIVED, expected_low[KEYS_DERIVED], 200000);
    wait_cycles(1000);
  endtask

  task automatic age_out_live(input int live, input string what);
    count(ENTRY_AGED, live);
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd1);
    wait_live(0, 8000, what);
  endtask

  // A ready connection that never completes its ClientHello ages out, on
  // every index
  task automatic ready_entries_age();
    Connection ready [$];
    int order [$];
    /* verilator unroll_disable */
    for (int e = 0; e < 64; e++) begin
      order.push_back(e);
    end
    shuffle_ints(order);
    /* verilator unroll_disable */
    foreach (order[k]) begin
      ready.push_back(connection_at(6'(order[k])));
    end
    open_held(ready);
    wait_live(64, 0, "with a ready connection on every index");
    age_out_live(64, "after a ready connection on every index aged");
  endtask

  // A forged Initial's entry is freed when its only packet fails, also when
  // the failure meets a lookup that reads the entry and takes nothing from
  // it. The probe packets name the entry through the flow-tag index with
  // another tag, and both their table indexes hold live connections, so
  // every probe is dropped for a collision. A lookup takes about 13 cycles
  // and reads the entry in a few of them, so each index gets three
  // failures with the probes five cycles apart in phase.
  task automatic forged_release_under_lookups();
    bit blocked [64];
    logic [5:0] pair_x [2];
    logic [5:0] pair_y [2];
    apb_write(ADDRESS_AGE_TIMEOUT, 32'd0);
    pick_index_pair(pair_x[0], pair_y[0], blocked);
    blocked[pair_x[0]] = 1'b1;
    blocked[pair_y[0]] = 1'b1;
    pick_index_pair(pair_x[1], pair_y[1], blocked);

    // The second pair of blockers frees the indexes of the first
    /* verilator unroll_disable */
    for (int group = 0; group < 2; group++) begin
      Connection blockers [$];
      Connection probe;
      Packet probe_packet;
      bytes_t probe_dcid;
      logic [31:0] probe_tag;
      int order [$];
      blockers.push_back(connection_at(pair_x[group]));
      blockers.push_back(connection_at(pair_y[group]));
      open_held(blockers);
      // Arguments are drawn first, since a call inside a constructor
      // argument reaches the simulator as zero
      probe_dcid = dcid_at(pair_x[group], pair_y[group]);
      probe_tag = random32();
      probe = new(connection_count++, probe_dcid, probe_tag);
      probe_packet = keepalive_of(probe, 0);
      /* verilator unroll_disable */
      for (int e = 0; e < 64; e++) begin
        if (group == 0 ? !blocked[e] : (6'(e) == pair_x[0] || 6'(e) == pair_y[0])) begin
          order.push_back(e);
        end
      end
      shuffle_ints(order);
      /* verilator unroll_disable */
      foreach (order[k]) begin
        /* verilator unroll_disable */
        for (int phase = 0; phase < 3; phase++) begin
          Connection forged;
          HeaderShape shape;
          bytes_t payload;
          int id;
          longint start;
          forged = connection_at(6'(order[k]));
          forged.tag = tag_beside(probe.tag);
          shape = new();
          payload.push_back(8'h01);
          id = send(seal_for(forged, payload, 0, shape, 1'b1));
          count(PACKET_IN, 1);
          count(KEYS_DERIVED, 1);
          count(TAG_FAIL, 1);
          wait_accepted(id);
          start = accept_last[id];

          // The key set takes at least 1,821 cycles and at most 2,000, so
          // the verdict falls inside the probes
          /* verilator unroll_disable */
          while (cycle < start + 1800 + 5 * phase) begin
            @(posedge clk);
          end
          /* verilator unroll_disable */
          while (cycle < start + 2300) begin
            if (transmit.size() < 8) begin
              void'(send(probe_packet));
              count(PACKET_IN, 1);
              count(DROP_COLLISION, 1);
            end
            @(posedge clk);
          end
          wait_sent();
          wait_cycles(200);
        end
      end
      wait_live(2, 0, "after forged Initials failed beside lookups of their entries");
      age_out_live(2, "after the blockers aged");
      apb_write(ADDRESS_AGE_TIMEOUT, 32'd0);
    end
  endtask

  // Failures on both lanes in one cycle. Forged packets of two held
  // connections, the shorter one a cycle later in each round, so that
  // their verdicts pass each other. Every count must return to zero.
  task automatic failures_on_both_lanes();
    Connection pair [$];
    Packet longer;
    Packet shorter;
    HeaderShape shape;
    bytes_t payload;
    pair.push_back(new_connection());
    pair.push_back(new_connection());
    open_held(pair);
    payload.push_back(8'h01);
    shape = new();
    longer = seal_for(pair[0], payload, 200, shape, 1'b1);
    shape = new();
    shorter = seal_for(pair[1], payload, 100, shape, 1'b1);
    /* verilator unroll_disable */
    for (int delay = 0; delay <= 100; delay++) begin
      int id;
      longint start;
      id = send(longer);
      wait_accepted(id);
      start = accept_last[id];
      /* verilator unroll_disable */
      while (cycle < start + longint'(delay)) begin
        @(posedge clk);
      end
      void'(send(shorter));
      count(PACKET_IN, 2);
      count(TAG_FAIL, 2);
      wait_sent();
      wait_cycles(250);
    end
    age_out_live(2, "after failures on both lanes");
  endtask

  task automatic test_entries();
    gap_percent = 0;
    backpressure_percent = 0;
    reset_both(100.0);
    cycle_limit = 1000000;
    ready_entries_age();
    forged_release_under_lookups();
    failures_on_both_lanes();
    apb_write(ADDRESS_AGE_TIMEOUT, AGE_TIMEOUT_RESET);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    forget_core_state();
    #0.01;
    random_seed(seed);
    check_reference();
    $display("reference figures match; test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "random":      test_random();
      "split":       test_split();
      "flowtag":     test_flowtag();
      "capacity":    test_capacity();
      "aging":       test_aging();
      "sequential":  test_sequential();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "workload":    test_workload();
      "key_latency": test_key_latency();
      "entries":     test_entries();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_sent();
    wait_delivered();
    wait_cycles(1000);
    age_out_all();
    check_counters();
    check_contexts_free();
    $display("%0d ClientHellos checked, %0d packets sent, %0d cycles", expected.size(), next_packet_id, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

