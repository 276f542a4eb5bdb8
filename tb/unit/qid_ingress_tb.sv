// =============================================================================
// qid_ingress_tb.sv : unit testbench for the ingress unit
// =============================================================================

// Stimulus is driven with nonblocking assignments, also from initial
// blocks, to avoid races with the clock edge
/* verilator lint_off INITIALDLY */

module qid_ingress_tb;
  import qid_pkg::*;

  parameter  int LANES   = 2;
  localparam int PACKETS = 140;
  localparam int MAXLEN  = 2200;

  // Expected header outcome
  localparam int KIND_GOOD   = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_SIZE   = 2;

  // Connection-table answer plan
  localparam int PLAN_QUEUE     = 0;
  localparam int PLAN_DELIVERED = 1;
  localparam int PLAN_COLLISION = 2;
  localparam int PLAN_RETRY     = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [127:0]          s_tdata;
  logic [15:0]           s_tkeep;
  logic [31:0]           s_tuser;
  logic                  s_tlast;
  logic                  s_tvalid;
  logic                  s_tready;
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [2:0]            lookup_slot;
  logic [159:0]          lookup_dcid;
  logic [4:0]            lookup_dcid_length;
  logic [31:0]           lookup_flow_tag;
  logic                  lookup_no_fallback;
  logic                  answer_valid;
  logic [2:0]            answer_slot;
  logic [1:0]            answer_action;
  logic [5:0]            answer_entry;
  logic [31:0]           answer_flow_tag;
  logic [31:0]           answer_largest_pn;
  logic                  answer_pn_valid;
  logic                  answer_fallback;
  logic                  packet_valid;
  logic                  packet_ready;
  logic [2:0]            packet_slot;
  logic [5:0]            packet_entry;
  logic [10:0]           packet_pn_offset;
  logic [11:0]           packet_end;
  logic [31:0]           packet_flow_tag;
  logic [31:0]           packet_largest_pn;
  logic                  packet_pn_valid;
  logic                  packet_fallback;
  logic                  buffer_read_valid;
  logic                  buffer_read_ready;
  logic [9:0]            buffer_read_address;
  logic [127:0]          buffer_read_data;
  logic                  buffer_read_data_valid;
  logic [LANES-1:0]      verdict_valid;
  logic [LANES-1:0][2:0] verdict_slot;
  logic [LANES-1:0]      verdict_pass;
  logic [LANES-1:0]      verdict_fallback;
  logic                  event_packet_in;
  logic                  event_drop_header;
  logic                  event_drop_size;
  logic                  event_drop_delivered;
  logic                  event_drop_collision;

  qid_ingress #(
    .LANES (LANES)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
    .s_tdata                (s_tdata),
    .s_tkeep                (s_tkeep),
    .s_tuser                (s_tuser),
    .s_tlast                (s_tlast),
    .s_tvalid               (s_tvalid),
    .s_tready               (s_tready),
    .lookup_valid           (lookup_valid),
    .lookup_ready           (lookup_ready),
    .lookup_slot            (lookup_slot),
    .lookup_dcid            (lookup_dcid),
    .lookup_dcid_length     (lookup_dcid_length),
    .lookup_flow_tag        (lookup_flow_tag),
    .lookup_no_fallback     (lookup_no_fallback),
    .answer_valid           (answer_valid),
    .answer_slot            (answer_slot),
    .answer_action          (answer_action),
    .answer_entry           (answer_entry),
    .answer_flow_tag        (answer_flow_tag),
    .answer_largest_pn      (answer_largest_pn),
    .answer_pn_valid        (answer_pn_valid),
    .answer_fallback        (answer_fallback),
    .packet_valid           (packet_valid),
    .packet_ready           (packet_ready),
    .packet_slot            (packet_slot),
    .packet_entry           (packet_entry),
    .packet_pn_offset       (packet_pn_offset),
    .packet_end             (packet_end),
    .packet_flow_tag        (packet_flow_tag),
    .packet_largest_pn      (packet_largest_pn),
    .packet_pn_valid        (packet_pn_valid),
    .packet_fallback        (packet_fallback),
    .buffer_read_valid      (buffer_read_valid),
    .buffer_read_ready      (buffer_read_ready),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data       (buffer_read_data),
    .buffer_read_data_valid (buffer_read_data_valid),
    .verdict_valid          (verdict_valid),
    .verdict_slot           (verdict_slot),
    .verdict_pass           (verdict_pass),
    .verdict_fallback       (verdict_fallback),
    .event_packet_in        (event_packet_in),
    .event_drop_header      (event_drop_header),
    .event_drop_size        (event_drop_size),
    .event_drop_delivered   (event_drop_delivered),
    .event_drop_collision   (event_drop_collision)
  );

  // ===========================================================================
  // Packet store
  // ===========================================================================

  logic [7:0] packet_bytes [PACKETS][MAXLEN];
  int         packet_length [PACKETS];
  int         packet_kind [PACKETS];
  int         packet_plan [PACKETS];
  int         expect_pn_offset [PACKETS];
  int         expect_end [PACKETS];
  int         packet_count;
  int         errors;

  function automatic logic [31:0] tag_of(input int id);
    return 32'hA500_0000 | 32'(id);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endfunction

  // Variable-length integer of RFC 9000 section 16 in the given byte count
  function automatic int put_varint(input int id, input int position, input longint value,
                                    input int size);
    longint field;
    int     prefix;
    prefix = (size == 1) ? 0 : (size == 2) ? 1 : (size == 4) ? 2 : 3;
    field  = value;
    for (int k = size - 1; k >= 0; k--) begin
      packet_bytes[id][position + k] = field[7:0];
      field = field >> 8;
    end
    packet_bytes[id][position][7:6] = 2'(prefix);
    return position + size;
  endfunction

  // Long header Initial as RFC 9000 section 17.2.2 gives it
  function automatic void build(input int id, input logic [7:0] first, input logic [31:0] version,
                                input int dcid_length, input int scid_length,
                                input longint token_length, input int token_size,
                                input int token_bytes, input longint length_value,
                                input int length_size, input int payload, input int tail,
                                input int cut);
    int p;
    for (int i = 0; i < MAXLEN; i++) begin
      packet_bytes[id][i] = 8'($urandom);
    end
    packet_bytes[id][0] = first;
    packet_bytes[id][1] = version[31:24];
    packet_bytes[id][2] = version[23:16];
    packet_bytes[id][3] = version[15:8];
    packet_bytes[id][4] = version[7:0];
    packet_bytes[id][5] = 8'(dcid_length);
    p = 6 + dcid_length;
    packet_bytes[id][p] = 8'(scid_length);
    p = p + 1 + scid_length;
    p = put_varint(id, p, token_length, token_size);
    p = p + token_bytes;
    p = put_varint(id, p, length_value, length_size);
    packet_length[id] = p + payload + tail - cut;
  endfunction

  // Reference parse, written from the header rules alone
  function automatic void reference(input int id);
    int      length;
    int      p;
    int      size;
    longint  value;
    longint  token;
    logic    bad;
    length = packet_length[id];
    bad    = 1'b0;
    packet_kind[id] = KIND_GOOD;
    if (length > 2048) begin
      packet_kind[id] = KIND_SIZE;
      return;
    end
    if (length < 7) begin
      packet_kind[id] = KIND_HEADER;
      return;
    end
    if (packet_bytes[id][0][7:4] != 4'hC) bad = 1'b1;
    if ({packet_bytes[id][1], packet_bytes[id][2], packet_bytes[id][3], packet_bytes[id][4]} != 32'd1) bad = 1'b1;
    if (packet_bytes[id][5] > 20) bad = 1'b1;
    p = 6 + int'(packet_bytes[id][5]);
    if (!bad && p >= length) bad = 1'b1;
    if (!bad && packet_bytes[id][p] > 20) bad = 1'b1;
    if (!bad) p = p + 1 + int'(packet_bytes[id][p]);
    for (int field = 0; field < 2; field++) begin
      if (!bad && p >= length) bad = 1'b1;
      if (!bad) begin
        size  = 1 << packet_bytes[id][p][7:6];
        if (p + size > length) bad = 1'b1;
      end
      if (!bad) begin
        value = longint'(packet_bytes[id][p][5:0]);
        for (int k = 1; k < size; k++) begin
          value = (value << 8) | longint'(packet_bytes[id][p + k]);
        end
        p = p + size;
        if (field == 0) begin
          token = value;
          if (longint'(p) + token > longint'(length)) bad = 1'b1;
          else p = p + int'(token);
        end else begin
          if (value < 20 || longint'(p) + value > longint'(length)) bad = 1'b1;
          expect_pn_offset[id] = p;
          expect_end[id]       = p + int'(value);
        end
      end
    end
    if (bad) packet_kind[id] = KIND_HEADER;
  endfunction

  // ===========================================================================
  // Test packets
  // ===========================================================================

  function automatic void add(input int expected_kind);
    reference(packet_count);
    if (expected_kind >= 0 && packet_kind[packet_count] != expected_kind) begin
      fail($sformatf("packet %0d built as kind %0d, reference says %0d",
                     packet_count, expected_kind, packet_kind[packet_count]));
    end
    packet_plan[packet_count] = (packet_count % 5 == 1) ? PLAN_RETRY :
                                (packet_count % 7 == 3) ? PLAN_DELIVERED :
                                (packet_count % 11 == 4) ? PLAN_COLLISION : PLAN_QUEUE;
    packet_count++;
  endfunction

  task automatic build_directed();
    // Good Initial of 1,200 bytes
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 1177, 2, 1177, 0, 0);
    add(KIND_GOOD);
    // Wrong version
    build(packet_count, 8'hC3, 32'h6b3343cf, 8, 8, 0, 1, 0, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // DCID of 21 bytes
    build(packet_count, 8'hC0, 32'd1, 21, 4, 0, 1, 0, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // Over 2,048 bytes
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 2080, 2, 2080, 0, 0);
    add(KIND_SIZE);
    // Token of 100 bytes spanning beats
    build(packet_count, 8'hC1, 32'd1, 8, 0, 100, 2, 100, 400, 2, 400, 0, 0);
    add(KIND_GOOD);
    // Coalesced packet after the end
    build(packet_count, 8'hC3, 32'd1, 4, 4, 0, 1, 0, 300, 2, 300, 77, 0);
    add(KIND_GOOD);
    // Longest IDs, long token, four-byte Length
    build(packet_count, 8'hC2, 32'd1, 20, 20, 600, 2, 600, 700, 4, 700, 0, 0);
    add(KIND_GOOD);
    // Empty IDs, four-byte token length, eight-byte Length
    build(packet_count, 8'hC0, 32'd1, 0, 0, 0, 4, 0, 64, 8, 64, 0, 0);
    add(KIND_GOOD);
    // Length below 20
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 19, 1, 19, 0, 0);
    add(KIND_HEADER);
    // Packet end beyond the last byte
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 500, 2, 500, 0, 5);
    add(KIND_HEADER);
    // Exactly 2,048 bytes
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 2048 - 26, 2, 2048 - 26, 0, 0);
    add(KIND_GOOD);
    // Truncated header
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 100, 2, 100, 0, 116);
    add(KIND_HEADER);
    // Handshake packet type
    build(packet_count, 8'hE3, 32'd1, 8, 8, 0, 1, 0, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // SCID of 21 bytes
    build(packet_count, 8'hC3, 32'd1, 8, 21, 0, 1, 0, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // 2,049 bytes
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 2049 - 26, 2, 2049 - 26, 0, 0);
    add(KIND_SIZE);
    // Token length far beyond the packet
    build(packet_count, 8'hC3, 32'd1, 8, 8, 64'h3FFF_FFFF, 4, 0, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // Token length whose low bits alone would fit
    build(packet_count, 8'hC3, 32'd1, 8, 8, 64'h0010_0005, 4, 5, 100, 2, 100, 0, 0);
    add(KIND_HEADER);
    // Short good packet
    build(packet_count, 8'hC3, 32'd1, 1, 1, 0, 1, 0, 20, 1, 20, 0, 0);
    add(KIND_GOOD);
    // Length varint with a huge value
    build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 64'h0000_0100_0000_0000, 8, 100, 0, 0);
    add(KIND_HEADER);
    // Token that ends exactly at the packet end
    build(packet_count, 8'hC3, 32'd1, 8, 8, 60, 1, 60, 100, 2, 0, 0, 2);
    add(KIND_HEADER);
  endtask

  task automatic build_random(input int count);
    int sizes [4] = '{1, 2, 4, 8};
    for (int n = 0; n < count; n++) begin
      int dcid_length;
      int scid_length;
      int token;
      int token_size;
      int length_size;
      int payload;
      int tail;
      dcid_length = $urandom_range(0, 20);
      scid_length = $urandom_range(0, 20);
      token       = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 300) : 0;
      token_size  = sizes[$urandom_range(token < 64 ? 0 : 1, 3)];
      length_size = sizes[$urandom_range(1, 3)];
      payload     = $urandom_range(20, 1400);
      tail        = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 60) : 0;
      if (n % 9 == 8) begin
        dcid_length = $urandom_range(21, 40);
      end
      build(packet_count, 8'hC0 | 8'($urandom_range(0, 15)), 32'd1, dcid_length, scid_length,
            longint'(token), token_size, token, longint'(payload), length_size, payload, tail,
            (n % 13 == 12) ? $urandom_range(1, 30) : 0);
      add(-1);
    end
  endtask

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  int  gap_percent = 20;
  int  sent;
  int  beats_taken [PACKETS];
  int  first_beat_cycle;
  int  best_overhead = 1000;

  // The stream is driven and sampled at the falling edge, clear of the
  // rising edge that transfers the beat
  task automatic send(input int id);
    int   beats;
    logic taken;
    beats = (packet_length[id] + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        s_tvalid = 1'b0;
        s_tdata  = {4{$urandom}};
        @(negedge clk);
      end
      for (int lane = 0; lane < 16; lane++) begin
        s_tdata[lane*8 +: 8] = packet_bytes[id][b*16 + lane];
        s_tkeep[lane]        = (b*16 + lane) < packet_length[id];
      end
      s_tuser  = (b == 0) ? tag_of(id) : $urandom;
      s_tlast  = b == beats - 1;
      s_tvalid = 1'b1;
      do begin
        taken = s_tready;
        @(negedge clk);
      end while (!taken);
      beats_taken[id]++;
      if (b == 0) first_beat_cycle = cycle;
    end
    s_tvalid = 1'b0;
    if (gap_percent == 0 && beats >= 60 && cycle - first_beat_cycle - (beats - 1) < best_overhead) begin
      best_overhead = cycle - first_beat_cycle - (beats - 1);
    end
    sent++;
  endtask

  // ===========================================================================
  // Connection table, dispatch and lane models
  // ===========================================================================

  int slot_owner [8];
  int looked_up [PACKETS];
  int retried [PACKETS];

  // pending answers
  int     answer_due [$];
  int     answer_id [$];
  int     answer_retry [$];
  // expected descriptors in answer order
  int     expect_slot [$];
  int     expect_id [$];
  logic [5:0]  expect_entry [$];
  logic [31:0] expect_tag [$];
  logic [31:0] expect_pn [$];
  logic        expect_pn_valid [$];
  logic        expect_fallback [$];
  // packets held by the lanes
  int     job_id [$];
  int     job_slot [$];
  int     job_words [$];
  int     job_issued [$];
  int     job_checked [$];
  int     finished_id [$];
  int     finished_slot [$];
  int     read_id [$];
  int     read_word [$];
  int     read_position [$];

  int cycle;
  int count_in;
  int count_header;
  int count_size;
  int count_delivered;
  int count_collision;
  int completed;
  int reads_done;
  logic lanes_hold;
  int   retry_count;

  logic [127:0] expect_word;
  logic [15:0]  expect_mask;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      lookup_ready      <= 1'b0;
      answer_valid      <= 1'b0;
      packet_ready      <= 1'b0;
      buffer_read_valid <= 1'b0;
      verdict_valid     <= '0;
    end else begin
      // counters
      count_in        += int'(event_packet_in);
      count_header    += int'(event_drop_header);
      count_size      += int'(event_drop_size);
      count_delivered += int'(event_drop_delivered);
      count_collision += int'(event_drop_collision);

      // lookup requests
      if (lookup_valid && lookup_ready) begin
        int id;
        id = int'(lookup_flow_tag[15:0]);
        if (lookup_flow_tag[31:16] != 16'hA500 || id >= packet_count) begin
          fail($sformatf("lookup with unknown flow tag %h", lookup_flow_tag));
        end else begin
          if (packet_kind[id] != KIND_GOOD) begin
            fail($sformatf("lookup for packet %0d that should drop", id));
          end
          if (lookup_no_fallback != (retried[id] == 1)) begin
            fail($sformatf("packet %0d lookup retry flag %b", id, lookup_no_fallback));
          end
          if (lookup_no_fallback) begin
            if (slot_owner[lookup_slot] != id) begin
              fail($sformatf("retry of packet %0d from slot %0d", id, lookup_slot));
            end
          end else begin
            if (slot_owner[lookup_slot] != -1) begin
              fail($sformatf("packet %0d given slot %0d of packet %0d", id, lookup_slot,
                             slot_owner[lookup_slot]));
            end
            slot_owner[lookup_slot] = id;
          end
          if (int'(lookup_dcid_length) != int'(packet_bytes[id][5])) begin
            fail($sformatf("packet %0d DCID length %0d", id, lookup_dcid_length));
          end
          for (int i = 0; i < 20; i++) begin
            logic [7:0] want;
            want = (i < int'(packet_bytes[id][5])) ? packet_bytes[id][6 + i] : 8'd0;
            if (lookup_dcid[i*8 +: 8] != want) begin
              fail($sformatf("packet %0d DCID byte %0d is %h, expected %h", id, i,
                             lookup_dcid[i*8 +: 8], want));
            end
          end
          looked_up[id] = 1;
          answer_due.push_back(cycle + $urandom_range(1, 40));
          answer_id.push_back(id);
          answer_retry.push_back(int'(lookup_no_fallback));
        end
      end
      lookup_ready <= $urandom_range(0, 9) < 7;

      // answers, any due one, out of order
      answer_valid <= 1'b0;
      for (int k = 0; k < answer_due.size(); k++) begin
        if (answer_due[k] <= cycle && $urandom_range(0, 3) != 0) begin
          int id;
          int plan;
          int slot;
          id   = answer_id[k];
          plan = packet_plan[id];
          slot = -1;
          for (int s = 0; s < 8; s++) begin
            if (slot_owner[s] == id) slot = s;
          end
          answer_valid      <= 1'b1;
          answer_slot       <= 3'(slot);
          answer_entry      <= 6'($urandom);
          answer_largest_pn <= $urandom;
          answer_pn_valid   <= 1'($urandom);
          answer_flow_tag   <= (plan == PLAN_RETRY) ? tag_of(id) : $urandom;
          answer_fallback   <= (plan == PLAN_RETRY) && answer_retry[k] == 0;
          if (answer_retry[k] == 0 && plan == PLAN_DELIVERED) begin
            answer_action <= LOOKUP_DROP_DELIVERED;
            slot_owner[slot] = -1;
            completed++;
          end else if (answer_retry[k] == 0 && plan == PLAN_COLLISION) begin
            answer_action <= LOOKUP_DROP_COLLISION;
            slot_owner[slot] = -1;
            completed++;
          end else begin
            answer_action <= LOOKUP_QUEUE;
            expect_slot.push_back(slot);
            expect_id.push_back(id);
          end
          answer_id.delete(k);
          answer_due.delete(k);
          answer_retry.delete(k);
          break;
        end
      end

      // descriptors
      if (packet_valid && packet_ready) begin
        if (expect_slot.size() == 0) begin
          fail("descriptor with no queued answer");
        end else begin
          int id;
          id = expect_id.pop_front();
          if (int'(packet_slot) != expect_slot.pop_front()) begin
            fail($sformatf("packet %0d descriptor slot %0d out of answer order", id, packet_slot));
          end
          if (packet_entry != expect_entry.pop_front() ||
              packet_flow_tag != expect_tag.pop_front() ||
              packet_largest_pn != expect_pn.pop_front() ||
              packet_pn_valid != expect_pn_valid.pop_front() ||
              packet_fallback != expect_fallback.pop_front()) begin
            fail($sformatf("packet %0d descriptor fields differ from the answer", id));
          end
          if (int'(packet_pn_offset) != expect_pn_offset[id] || int'(packet_end) != expect_end[id]) begin
            fail($sformatf("packet %0d pn_offset %0d end %0d, expected %0d %0d", id,
                           packet_pn_offset, packet_end, expect_pn_offset[id], expect_end[id]));
          end
          job_id.push_back(id);
          job_slot.push_back(int'(packet_slot));
          job_words.push_back((packet_length[id] + 15) / 16);
          job_issued.push_back(0);
          job_checked.push_back(0);
        end
      end
      packet_ready <= $urandom_range(0, 9) < 6;

      // buffer reads of the oldest job, checked word by word
      if (buffer_read_valid && buffer_read_ready) begin
        read_id.push_back(job_id[0]);
        read_word.push_back(job_issued[0]);
        job_issued[0]++;
      end
      if (buffer_read_data_valid) begin
        int id;
        int word;
        if (read_id.size() == 0) begin
          fail("buffer data with no read");
        end else begin
          id   = read_id.pop_front();
          word = read_word.pop_front();
          for (int lane = 0; lane < 16; lane++) begin
            if (word*16 + lane < packet_length[id] &&
                buffer_read_data[lane*8 +: 8] != packet_bytes[id][word*16 + lane]) begin
              fail($sformatf("packet %0d word %0d lane %0d is %h, expected %h", id, word, lane,
                             buffer_read_data[lane*8 +: 8], packet_bytes[id][word*16 + lane]));
            end
          end
          reads_done++;
          for (int j = 0; j < job_id.size(); j++) begin
            if (job_id[j] == id) begin
              job_checked[j]++;
              if (job_checked[j] == job_words[j]) begin
                finished_id.push_back(id);
                finished_slot.push_back(job_slot[j]);
                job_id.delete(j);
                job_slot.delete(j);
                job_words.delete(j);
                job_issued.delete(j);
                job_checked.delete(j);
              end
              break;
            end
          end
        end
      end
      if (job_id.size() > 0 && job_issued[0] < job_words[0] && $urandom_range(0, 9) < 8) begin
        buffer_read_valid   <= 1'b1;
        buffer_read_address <= {3'(job_slot[0]), 7'(job_issued[0])};
      end else begin
        buffer_read_valid   <= 1'b0;
        buffer_read_address <= 10'($urandom);
      end

      // verdicts, up to one per lane a cycle, often two together
      verdict_valid <= '0;
      if (!lanes_hold && (finished_id.size() >= 2 || (finished_id.size() == 1 && $urandom_range(0, 3) == 0))) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (finished_id.size() > 0) begin
            int id;
            int slot;
            id   = finished_id.pop_front();
            slot = finished_slot.pop_front();
            verdict_valid[lane] <= 1'b1;
            verdict_slot[lane]  <= 3'(slot);
            if (packet_plan[id] == PLAN_RETRY && retried[id] == 0) begin
              verdict_pass[lane]     <= 1'b0;
              verdict_fallback[lane] <= 1'b1;
              retried[id] = 1;
              retry_count++;
            end else begin
              verdict_pass[lane]     <= (id % 3) != 0;
              verdict_fallback[lane] <= 1'b0;
              slot_owner[slot] = -1;
              completed++;
            end
          end
        end
      end
    end
  end

  // Answer fields are recorded as they are driven
  always @(posedge clk) begin
    if (answer_valid && answer_action == LOOKUP_QUEUE) begin
      expect_entry.push_back(answer_entry);
      expect_tag.push_back(answer_flow_tag);
      expect_pn.push_back(answer_largest_pn);
      expect_pn_valid.push_back(answer_pn_valid);
      expect_fallback.push_back(answer_fallback);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int good_total;
  int header_total;
  int size_total;
  int delivered_total;
  int collision_total;
  int first_part;

  task automatic wait_idle(input int target, input int limit);
    int start;
    start = cycle;
    while (completed < target && cycle - start < limit) begin
      @(posedge clk);
    end
    if (completed < target) begin
      fail($sformatf("only %0d of %0d packets finished", completed, target));
    end
  endtask

  initial begin
    errors       = 0;
    packet_count = 0;
    lanes_hold   = 1'b0;
    s_tvalid     = 1'b0;
    s_tdata      = '0;
    s_tkeep      = '0;
    s_tuser      = '0;
    s_tlast      = 1'b0;
    verdict_slot = '0;
    verdict_pass = '0;
    verdict_fallback = '0;
    for (int s = 0; s < 8; s++) slot_owner[s] = -1;
    for (int i = 0; i < PACKETS; i++) retried[i] = 0;

    build_directed();
    build_random(100);
    first_part = packet_count;
    for (int n = 0; n < 12; n++) begin
      build(packet_count, 8'hC3, 32'd1, 8, 8, 0, 1, 0, 1177, 2, 1177, 0, 0);
      add(KIND_GOOD);
      packet_plan[packet_count - 1] = PLAN_QUEUE;
    end
    for (int i = 0; i < packet_count; i++) begin
      good_total      += int'(packet_kind[i] == KIND_GOOD);
      header_total    += int'(packet_kind[i] == KIND_HEADER);
      size_total      += int'(packet_kind[i] == KIND_SIZE);
      delivered_total += int'(packet_kind[i] == KIND_GOOD && packet_plan[i] == PLAN_DELIVERED);
      collision_total += int'(packet_kind[i] == KIND_GOOD && packet_plan[i] == PLAN_COLLISION);
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);

    // Directed and random packets with stalls
    for (int i = 0; i < first_part; i++) begin
      if (i == 40) gap_percent = 0;
      if (i == 80) gap_percent = 30;
      send(i);
    end
    wait_idle(good_total - 12, 100000);

    // Fill every slot with the lanes held, then release them
    lanes_hold  = 1'b1;
    gap_percent = 0;
    phase_two = 1'b1;
    for (int i = first_part; i < packet_count; i++) begin
      send(i);
    end
    wait_idle(good_total, 100000);
    repeat (100) @(posedge clk);

    if (count_in != good_total) fail($sformatf("PACKET_IN %0d, expected %0d", count_in, good_total));
    if (count_header != header_total) fail($sformatf("DROP_HEADER %0d, expected %0d", count_header, header_total));
    if (count_size != size_total) fail($sformatf("DROP_SIZE %0d, expected %0d", count_size, size_total));
    if (count_delivered != delivered_total) fail($sformatf("DROP_DELIVERED %0d, expected %0d", count_delivered, delivered_total));
    if (count_collision != collision_total) fail($sformatf("DROP_COLLISION %0d, expected %0d", count_collision, collision_total));
    if (!s_tready) fail("s_tready low at the end");
    for (int i = 0; i < packet_count; i++) begin
      if (packet_kind[i] == KIND_GOOD && looked_up[i] == 0) begin
        fail($sformatf("good packet %0d of %0d bytes never looked up", i, packet_length[i]));
      end
    end
    // header steps may stall the stream, payload beats must not
    if (best_overhead > 8) fail($sformatf("long packets take %0d cycles over one a beat", best_overhead));
    for (int s = 0; s < 8; s++) begin
      if (slot_owner[s] != -1) fail($sformatf("slot %0d still held by packet %0d", s, slot_owner[s]));
    end

    $display("packets %0d: good %0d, header %0d, size %0d, delivered %0d, collision %0d, retries %0d, words read %0d, stall cycles %0d, cycles %0d",
             packet_count, good_total, header_total, size_total, delivered_total, collision_total,
             retry_count, reads_done, best_overhead, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // With the lanes held, every slot fills and the stream stops
  logic phase_two = 1'b0;

  initial begin
    int owned;
    wait (phase_two);
    repeat (3000) @(posedge clk);
    owned = 0;
    for (int s = 0; s < 8; s++) owned += int'(slot_owner[s] != -1);
    // the input buffer may take the first beat of the next packet in the
    // cycle the last slot's packet ends, and no more
    if (owned != 8 || s_tready || beats_taken[first_part + 8] > 1) begin
      fail($sformatf("with the lanes held: %0d slots owned, s_tready %b, %0d beats taken",
                     owned, s_tready, beats_taken[first_part + 8]));
    end
    lanes_hold = 1'b0;
  end

  initial begin
    #4000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
