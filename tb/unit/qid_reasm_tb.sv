// =============================================================================
// qid_reasm_tb.sv : unit testbench of CRYPTO reassembly
// =============================================================================

`timescale 1ns/1ps

module qid_reasm_tb;

  import qid_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4705 clk = ~clk;

  logic         crypto_valid;
  logic         crypto_ready;
  logic [1:0]   crypto_type;
  logic [5:0]   crypto_entry;
  logic [31:0]  crypto_flow_tag;
  logic [11:0]  crypto_offset;
  logic [11:0]  crypto_length;
  logic         crypto_oversize;
  logic [127:0] crypto_data;
  logic         entry_alloc_valid;
  logic [5:0]   entry_alloc_entry;
  logic         entry_free_valid;
  logic [5:0]   entry_free_entry;
  logic         packet_done_valid;
  logic [5:0]   packet_done_entry;
  logic         delivered_valid;
  logic [5:0]   delivered_entry;
  logic [127:0] m_tdata;
  logic [15:0]  m_tkeep;
  logic [31:0]  m_tuser;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready;
  logic [4:0]   contexts_used;
  logic         event_no_context;
  logic         event_range_full;
  logic         event_hello_oversize;
  logic         event_hello_bad_type;
  logic         event_hello_out;
  logic         event_crypto_late;

  qid_reasm dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .crypto_valid         (crypto_valid),
    .crypto_ready         (crypto_ready),
    .crypto_type          (crypto_type),
    .crypto_entry         (crypto_entry),
    .crypto_flow_tag      (crypto_flow_tag),
    .crypto_offset        (crypto_offset),
    .crypto_length        (crypto_length),
    .crypto_oversize      (crypto_oversize),
    .crypto_data          (crypto_data),
    .entry_alloc_valid    (entry_alloc_valid),
    .entry_alloc_entry    (entry_alloc_entry),
    .entry_free_valid     (entry_free_valid),
    .entry_free_entry     (entry_free_entry),
    .packet_done_valid    (packet_done_valid),
    .packet_done_entry    (packet_done_entry),
    .delivered_valid      (delivered_valid),
    .delivered_entry      (delivered_entry),
    .m_tdata              (m_tdata),
    .m_tkeep              (m_tkeep),
    .m_tuser              (m_tuser),
    .m_tlast              (m_tlast),
    .m_tvalid             (m_tvalid),
    .m_tready             (m_tready),
    .contexts_used        (contexts_used),
    .event_no_context     (event_no_context),
    .event_range_full     (event_range_full),
    .event_hello_oversize (event_hello_oversize),
    .event_hello_bad_type (event_hello_bad_type),
    .event_hello_out      (event_hello_out),
    .event_crypto_late    (event_crypto_late)
  );

  typedef byte unsigned bytes_t[$];

  int failures;

  // ---------------------------------------------------------------------------
  // Reference model (section 2.8 rules)
  // ---------------------------------------------------------------------------

  typedef struct {
    bytes_t      data;
    logic [31:0] flow_tag;
  } hello_t;

  bit          model_done [64];
  bit          context_used [16];
  logic [5:0]  context_entry [16];
  logic [31:0] context_tag [16];
  byte unsigned context_bytes [16][2048];
  bit          context_have [16][2048];
  int          context_runs [16];

  hello_t      expected_hellos [$];
  int          expected_order [$];   // entry, plus 64 for a packet end
  int          expected_events [6];  // no context, range full, oversize, bad type, out, late
  int          seen_events [6];

  function automatic int find_context(input logic [5:0] entry);
    for (int index = 0; index < 16; index++) begin
      if (context_used[index] && context_entry[index] == entry) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int count_runs(input int context_index);
    int runs;
    runs = 0;
    for (int index = 0; index < 2048; index++) begin
      if (context_have[context_index][index] && (index == 0 || !context_have[context_index][index - 1])) begin
        runs++;
      end
    end
    return runs;
  endfunction

  function automatic void release_context(input int context_index);
    context_used[context_index] = 1'b0;
    context_runs[context_index] = 0;
    for (int index = 0; index < 2048; index++) begin
      context_have[context_index][index] = 1'b0;
    end
  endfunction

  function automatic void model_alloc(input logic [5:0] entry);
    int context_index;
    model_done[entry] = 1'b0;
    context_index = find_context(entry);
    if (context_index >= 0) begin
      release_context(context_index);
    end
  endfunction

  function automatic void model_free(input logic [5:0] entry);
    int context_index;
    context_index = find_context(entry);
    if (context_index >= 0) begin
      release_context(context_index);
    end
  endfunction

  function automatic void model_frame(input logic [5:0] entry, input logic [31:0] flow_tag,
                                      input int offset, input int length, input bytes_t data);
    int context_index;
    int nodes;
    int first;
    int last;
    bit touches;

    if (model_done[entry]) begin
      expected_events[5]++;
      return;
    end
    if (offset + length > 2048) begin
      context_index = find_context(entry);
      if (context_index >= 0) begin
        release_context(context_index);
      end
      model_done[entry] = 1'b1;
      expected_order.push_back(int'(entry));
      expected_events[2]++;
      return;
    end

    context_index = find_context(entry);
    if (context_index < 0) begin
      for (int index = 15; index >= 0; index--) begin
        if (!context_used[index]) begin
          context_index = index;
        end
      end
      if (context_index < 0) begin
        expected_events[0]++;
        return;
      end
    end

    nodes = 0;
    for (int index = 0; index < 16; index++) begin
      nodes += context_used[index] ? context_runs[index] : 0;
    end
    touches = 1'b0;
    for (int index = offset - 1; index <= offset + length; index++) begin
      if (index >= 0 && index < 2048 && context_used[context_index] && context_have[context_index][index]) begin
        touches = 1'b1;
      end
    end
    if (!touches && (nodes == 64 || (context_used[context_index] && context_runs[context_index] == 8))) begin
      expected_events[1]++;
      return;
    end

    if (!context_used[context_index]) begin
      context_used[context_index]  = 1'b1;
      context_entry[context_index] = entry;
      context_tag[context_index]   = flow_tag;
    end
    for (int index = 0; index < length; index++) begin
      context_bytes[context_index][offset + index] = data[index];
      context_have[context_index][offset + index]  = 1'b1;
    end
    context_runs[context_index] = count_runs(context_index);

    // Only a frame that joins the first range can complete it
    first = offset;
    while (first > 0 && context_have[context_index][first - 1]) begin
      first--;
    end
    last = offset + length - 1;
    while (last < 2047 && context_have[context_index][last + 1]) begin
      last++;
    end
    if (first == 0 && last >= 3) begin
      int hello_length;
      hello_length = {context_bytes[context_index][1], context_bytes[context_index][2],
                      context_bytes[context_index][3]};
      if (context_bytes[context_index][0] != 8'd1) begin
        expected_events[3]++;
        model_done[entry] = 1'b1;
        expected_order.push_back(int'(entry));
        release_context(context_index);
      end else if (hello_length > 2044) begin
        expected_events[2]++;
        model_done[entry] = 1'b1;
        expected_order.push_back(int'(entry));
        release_context(context_index);
      end else if (last >= hello_length + 3) begin
        hello_t hello;
        hello.flow_tag = context_tag[context_index];
        hello.data     = {};
        for (int index = 0; index < hello_length + 4; index++) begin
          hello.data.push_back(context_bytes[context_index][index]);
        end
        expected_hellos.push_back(hello);
        expected_events[4]++;
        model_done[entry] = 1'b1;
        expected_order.push_back(int'(entry));
        release_context(context_index);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  typedef struct {
    int     offset;
    int     length;
    bytes_t data;
  } frame_t;

  typedef frame_t frames_t[$];

  int gap_percent;
  int ready_percent;

  task automatic send_beat(input logic [1:0] kind, input logic [5:0] entry, input logic [31:0] flow_tag,
                           input int offset, input int length, input logic [127:0] data);
    bit accepted;
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
    end
    crypto_valid    = 1'b1;
    crypto_type     = kind;
    crypto_entry    = entry;
    crypto_flow_tag = flow_tag;
    crypto_offset   = offset > 4095 ? 12'hFFF : 12'(offset);
    crypto_length   = 12'(length);
    crypto_oversize = offset + length > 2048;
    crypto_data     = data;

    // Inputs change at the falling edge, where ready is settled for the
    // rising edge that follows
    do begin
      accepted = crypto_ready;
      @(negedge clk);
    end while (!accepted);
    crypto_valid = 1'b0;
    crypto_type  = 2'($urandom);
    crypto_data  = {4{$urandom}};
  endtask

  task automatic send_packet(input logic [5:0] entry, input logic [31:0] flow_tag, input frames_t frames);
    foreach (frames[index]) begin
      frame_t frame;
      frame = frames[index];
      model_frame(entry, flow_tag, frame.offset, frame.length, frame.data);
      send_beat(CRYPTO_HEADER, entry, flow_tag, frame.offset, frame.length, 128'($urandom));
      if (frame.offset + frame.length <= 2048) begin
        for (int first = 0; first < frame.length; first += 16) begin
          logic [127:0] beat;
          beat = {4{$urandom}};
          for (int lane = 0; lane < 16 && first + lane < frame.length; lane++) begin
            beat[8*lane +: 8] = frame.data[first + lane];
          end
          send_beat(CRYPTO_DATA, entry, flow_tag, 0, 0, beat);
        end
      end
    end
    expected_order.push_back(64 + int'(entry));
    send_beat(CRYPTO_END, entry, 32'($urandom), 0, 0, 128'($urandom));
  endtask

  task automatic send_frame(input logic [5:0] entry, input logic [31:0] flow_tag, input bytes_t message,
                            input int offset, input int length);
    frames_t frames;
    frame_t  frame;
    frame.offset = offset;
    frame.length = length;
    frame.data   = {};
    for (int index = 0; index < length; index++) begin
      frame.data.push_back(offset + index < message.size() ? message[offset + index] : 8'($urandom));
    end
    frames.push_back(frame);
    send_packet(entry, flow_tag, frames);
  endtask

  function automatic bytes_t make_hello(input int total, input byte unsigned kind);
    bytes_t message;
    message = {};
    message.push_back(kind);
    message.push_back(8'((total - 4) >> 16));
    message.push_back(8'((total - 4) >> 8));
    message.push_back(8'(total - 4));
    while (message.size() < total) begin
      message.push_back(8'($urandom));
    end
    return message;
  endfunction

  task automatic pulse_alloc(input logic [5:0] entry);
    model_alloc(entry);
    entry_alloc_valid = 1'b1;
    entry_alloc_entry = entry;
    @(negedge clk);
    entry_alloc_valid = 1'b0;
  endtask

  task automatic pulse_free(input logic [5:0] entry);
    model_free(entry);
    entry_free_valid = 1'b1;
    entry_free_entry = entry;
    @(negedge clk);
    entry_free_valid = 1'b0;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      quiet = (expected_hellos.size() == 0 && !m_tvalid) ? quiet + 1 : 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output and pulse checks
  // ---------------------------------------------------------------------------

  bytes_t received;
  int     hellos_checked;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_tready <= 1'b0;
    end else begin
      m_tready <= $urandom_range(0, 99) < ready_percent;

      if (m_tvalid && m_tready) begin
        bit seen_gap;
        seen_gap = 1'b0;
        for (int lane = 0; lane < 16; lane++) begin
          if (m_tkeep[lane]) begin
            if (seen_gap) begin
              $display("FAIL: tkeep %h not contiguous", m_tkeep);
              failures++;
            end
            received.push_back(m_tdata[8*lane +: 8]);
          end else begin
            seen_gap = 1'b1;
          end
        end
        if (!m_tlast && m_tkeep != 16'hFFFF) begin
          $display("FAIL: partial beat before tlast");
          failures++;
        end
        if (expected_hellos.size() == 0) begin
          $display("FAIL: unexpected output beat");
          failures++;
        end else if (m_tuser != expected_hellos[0].flow_tag) begin
          $display("FAIL: tuser %h, expected %h", m_tuser, expected_hellos[0].flow_tag);
          failures++;
        end
        if (m_tlast && expected_hellos.size() != 0) begin
          hello_t want;
          want = expected_hellos.pop_front();
          if (received != want.data) begin
            $display("FAIL: ClientHello of %0d bytes differs from the expected %0d bytes",
                     received.size(), want.data.size());
            failures++;
          end
          hellos_checked++;
          received = {};
        end
      end

      if (delivered_valid || packet_done_valid) begin
        int seen;
        seen = delivered_valid ? int'(delivered_entry) : 64 + int'(packet_done_entry);
        if (delivered_valid && packet_done_valid) begin
          $display("FAIL: delivered and packet done in one cycle");
          failures++;
        end
        if (expected_order.size() == 0 || expected_order[0] != seen) begin
          $display("FAIL: pulse %0d, expected %0d", seen,
                   expected_order.size() == 0 ? -1 : expected_order[0]);
          failures++;
        end else begin
          void'(expected_order.pop_front());
        end
      end

      seen_events[0] += int'(event_no_context);
      seen_events[1] += int'(event_range_full);
      seen_events[2] += int'(event_hello_oversize);
      seen_events[3] += int'(event_hello_bad_type);
      seen_events[4] += int'(event_hello_out);
      seen_events[5] += int'(event_crypto_late);
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic check_contexts(input int want, input string where);
    repeat (300) @(posedge clk);
    if (int'(contexts_used) != want) begin
      $display("FAIL: %s: %0d contexts in use, expected %0d", where, contexts_used, want);
      failures++;
    end
  endtask

  task automatic test_in_order();
    bytes_t message;
    message = make_hello(600, 8'd1);
    pulse_alloc(6'd1);
    send_frame(6'd1, 32'h1111_0001, message, 0, 200);
    send_frame(6'd1, 32'h1111_0001, message, 200, 200);
    send_frame(6'd1, 32'h1111_0001, message, 400, 200);
    send_frame(6'd1, 32'h1111_0001, message, 100, 50);
  endtask

  task automatic test_shuffled();
    bytes_t message;
    int     order [9] = '{0, 200, 400, 600, 800, 100, 300, 500, 700};
    message = make_hello(900, 8'd1);
    pulse_alloc(6'd2);
    foreach (order[index]) begin
      send_frame(6'd2, 32'h2222_0002, message, order[index], 100);
    end
  endtask

  task automatic test_overlaps();
    bytes_t message;
    bytes_t garbage;
    message = make_hello(700, 8'd1);
    garbage = make_hello(700, 8'd1);
    pulse_alloc(6'd3);
    send_frame(6'd3, 32'h3333_0003, garbage, 300, 150);
    send_frame(6'd3, 32'h3333_0003, message, 250, 300);
    send_frame(6'd3, 32'h3333_0003, message, 250, 300);
    send_frame(6'd3, 32'h3333_0003, message, 560, 140);
    send_frame(6'd3, 32'h3333_0003, message, 555, 3);
    send_frame(6'd3, 32'h3333_0003, message, 4, 251);
    send_frame(6'd3, 32'h3333_0003, message, 0, 5);
    send_frame(6'd3, 32'h3333_0003, message, 545, 20);
  endtask

  task automatic test_split(input bit reverse);
    bytes_t message;
    message = make_hello(1700, 8'd1);
    pulse_alloc(6'd4);
    if (reverse) begin
      send_frame(6'd4, 32'h4444_0004, message, 1131, 569);
      send_frame(6'd4, 32'h4444_0004, message, 0, 1131);
    end else begin
      send_frame(6'd4, 32'h4444_0004, message, 0, 1131);
      send_frame(6'd4, 32'h4444_0004, message, 1131, 569);
    end
  endtask

  task automatic test_packet_of_frames();
    bytes_t  message;
    frames_t frames;
    int      cuts [6] = '{0, 17, 333, 334, 901, 1024};
    message = make_hello(1024, 8'd1);
    pulse_alloc(6'd5);
    for (int index = 4; index >= 0; index--) begin
      frame_t frame;
      frame.offset = cuts[index];
      frame.length = cuts[index + 1] - cuts[index];
      frame.data   = message[cuts[index] : cuts[index + 1] - 1];
      frames.push_back(frame);
    end
    send_packet(6'd5, 32'h5555_0005, frames);
  endtask

  task automatic test_contexts_full();
    bytes_t message;
    message = make_hello(1000, 8'd1);
    for (int entry = 10; entry < 27; entry++) begin
      pulse_alloc(6'(entry));
      send_frame(6'(entry), 32'(entry), message, 0, 100);
    end
    check_contexts(16, "17 connections");
    for (int entry = 10; entry < 27; entry++) begin
      pulse_free(6'(entry));
    end
    check_contexts(0, "17 connections freed");
  endtask

  task automatic test_ranges_full();
    bytes_t message;
    message = make_hello(1500, 8'd1);

    // Ninth range of one context
    pulse_alloc(6'd30);
    for (int index = 0; index < 9; index++) begin
      send_frame(6'd30, 32'h30, message, 100 + 150 * index, 50);
    end
    send_frame(6'd30, 32'h30, message, 150, 50);
    send_frame(6'd30, 32'h30, message, 1300, 10);
    pulse_free(6'd30);

    // Whole pool over eight contexts, then one more range
    for (int entry = 31; entry < 39; entry++) begin
      pulse_alloc(6'(entry));
      for (int index = 0; index < 8; index++) begin
        send_frame(6'(entry), 32'(entry), message, 10 + 100 * index, 20 + entry);
      end
    end
    pulse_alloc(6'd39);
    send_frame(6'd39, 32'h39, message, 0, 30);
    send_frame(6'd31, 32'd31, message, 900, 10);
    send_frame(6'd31, 32'd31, message, 12, 200);
    send_frame(6'd39, 32'h39, message, 0, 30);
    for (int entry = 31; entry < 40; entry++) begin
      pulse_free(6'(entry));
    end
    check_contexts(0, "range pool released");
  endtask

  task automatic test_abandon();
    bytes_t message;
    frames_t frames;
    frame_t  frame;

    // Oversize frame on a connection with a context
    message = make_hello(1800, 8'd1);
    pulse_alloc(6'd40);
    send_frame(6'd40, 32'h40, message, 0, 300);
    send_frame(6'd40, 32'h40, message, 1900, 200);
    send_frame(6'd40, 32'h40, message, 300, 100);

    // Saturated offset with no context
    pulse_alloc(6'd41);
    frame.offset = 5000;
    frame.length = 20;
    frame.data   = {};
    frames.push_back(frame);
    send_packet(6'd41, 32'h41, frames);

    // Handshake length over the limit, and a type other than ClientHello
    message = make_hello(2100, 8'd1);
    pulse_alloc(6'd42);
    send_frame(6'd42, 32'h42, message, 0, 64);
    message = make_hello(300, 8'd2);
    pulse_alloc(6'd43);
    send_frame(6'd43, 32'h43, message, 100, 200);
    send_frame(6'd43, 32'h43, message, 0, 3);
    send_frame(6'd43, 32'h43, message, 3, 1);

    // Reallocation drops the entry's partial ClientHello
    message = make_hello(500, 8'd1);
    pulse_alloc(6'd46);
    send_frame(6'd46, 32'h46, message, 0, 300);
    pulse_alloc(6'd46);
    send_frame(6'd46, 32'h46, message, 300, 200);
    send_frame(6'd46, 32'h46, message, 0, 300);

    // Largest message that fits
    message = make_hello(2048, 8'd1);
    pulse_alloc(6'd44);
    send_frame(6'd44, 32'h44, message, 1024, 1024);
    send_frame(6'd44, 32'h44, message, 0, 1024);
    pulse_alloc(6'd45);
    send_frame(6'd45, 32'h45, message, 0, 1);
    send_frame(6'd45, 32'h45, message, 1, 3);
    send_frame(6'd45, 32'h45, message, 4, 2044);
  endtask

  task automatic test_random(input int connections);
    bytes_t  messages [8];
    frames_t pieces [8];
    int      entries [8];
    int      live;

    for (int slot = 0; slot < 8; slot++) begin
      entries[slot] = 48 + slot;
      pieces[slot]  = {};
    end
    live = 0;

    for (int round = 0; round < connections || live != 0; round++) begin
      int slot;
      slot = $urandom_range(0, 3);
      if (pieces[slot].size() == 0) begin
        if (round < connections) begin
          int total;
          int cuts [$];

          // Completed contexts stay in use until their output is sent, so
          // the backlog is kept short enough never to run out of contexts
          while (expected_hellos.size() > 8) begin
            @(negedge clk);
          end
          total = $urandom_range(0, 3) == 0 ? $urandom_range(5, 80) : $urandom_range(200, 2048);
          messages[slot] = make_hello(total, 8'd1);
          pulse_alloc(6'(entries[slot]));
          cuts = {0, total};
          repeat ($urandom_range(0, 6)) begin
            cuts.push_back($urandom_range(1, total - 1));
          end
          cuts.sort();
          for (int index = 0; index + 1 < cuts.size(); index++) begin
            if (cuts[index + 1] > cuts[index]) begin
              frame_t frame;
              frame.offset = cuts[index];
              frame.length = cuts[index + 1] - cuts[index];
              if ($urandom_range(0, 5) == 0 && frame.offset > 0) begin
                frame.offset -= 1;
                frame.length += 1;
              end
              frame.data = messages[slot][frame.offset : frame.offset + frame.length - 1];
              pieces[slot].push_back(frame);
              if ($urandom_range(0, 7) == 0) begin
                pieces[slot].push_back(frame);
              end
            end
          end
          pieces[slot].shuffle();
          live++;
        end
      end else begin
        frames_t packet;
        packet = {};
        repeat ($urandom_range(1, 3)) begin
          if (pieces[slot].size() != 0) begin
            packet.push_back(pieces[slot].pop_front());
          end
        end
        send_packet(6'(entries[slot]), 32'h7000_0000 + 32'(entries[slot]), packet);
        if (pieces[slot].size() == 0) begin
          live--;
          send_frame(6'(entries[slot]), 32'h7000_0000 + 32'(entries[slot]), messages[slot], 0, 4);
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures          = 0;
    hellos_checked    = 0;
    gap_percent       = 0;
    ready_percent     = 100;
    crypto_valid      = 1'b0;
    entry_alloc_valid = 1'b0;
    entry_free_valid  = 1'b0;
    entry_alloc_entry = '0;
    entry_free_entry  = '0;
    for (int index = 0; index < 6; index++) begin
      expected_events[index] = 0;
      seen_events[index]     = 0;
    end
    for (int index = 0; index < 16; index++) begin
      release_context(index);
    end
    for (int index = 0; index < 64; index++) begin
      model_done[index] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);

    test_in_order();
    test_shuffled();
    test_overlaps();
    test_split(1'b0);
    test_split(1'b1);
    test_packet_of_frames();
    settle();
    test_contexts_full();
    settle();
    test_ranges_full();
    settle();
    test_abandon();
    settle();

    // Backpressure on both sides
    ready_percent = 30;
    gap_percent   = 20;
    test_random(200);
    ready_percent = 100;
    gap_percent   = 0;
    test_random(200);
    ready_percent = 5;
    test_random(60);
    ready_percent = 100;
    settle();
    for (int entry = 0; entry < 64; entry++) begin
      pulse_free(6'(entry));
    end
    check_contexts(0, "end of run");

    for (int index = 0; index < 6; index++) begin
      if (seen_events[index] != expected_events[index]) begin
        $display("FAIL: event %0d counted %0d, expected %0d", index, seen_events[index],
                 expected_events[index]);
        failures++;
      end
    end
    if (expected_order.size() != 0 || expected_hellos.size() != 0) begin
      $display("FAIL: %0d pulses and %0d ClientHellos missing", expected_order.size(),
               expected_hellos.size());
      failures++;
    end
    if (failures == 0) begin
      $display("PASS: %0d ClientHellos, events %0d %0d %0d %0d %0d %0d", hellos_checked,
               seen_events[0], seen_events[1], seen_events[2], seen_events[3], seen_events[4],
               seen_events[5]);
    end else begin
      $display("FAIL: %0d mismatches", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
