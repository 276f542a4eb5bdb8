// =============================================================================
// qid_conn_tb.sv : unit testbench of the connection table
// =============================================================================

`timescale 1ns/1ps

module qid_conn_tb;
  import qid_pkg::*;

  localparam int LANES = 2;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;

  logic                   lookup_valid = 1'b0;
  logic                   lookup_ready;
  logic [2:0]             lookup_slot = '0;
  logic [159:0]           lookup_dcid = '0;
  logic [4:0]             lookup_dcid_length = '0;
  logic [31:0]            lookup_flow_tag = '0;
  logic                   lookup_no_fallback = 1'b0;

  logic                   answer_valid;
  logic [2:0]             answer_slot;
  logic [1:0]             answer_action;
  logic [5:0]             answer_entry;
  logic [31:0]            answer_flow_tag;
  logic [31:0]            answer_largest_pn;
  logic                   answer_pn_valid;
  logic                   answer_fallback;

  logic                   derive_valid;
  logic                   derive_ready = 1'b1;
  logic [5:0]             derive_entry;
  logic [159:0]           derive_dcid;
  logic [4:0]             derive_dcid_length;

  logic                   keys_ready_valid = 1'b0;
  logic [5:0]             keys_ready_entry = '0;

  logic [LANES-1:0]       verdict_valid = '0;
  logic [LANES-1:0][5:0]  verdict_entry = '0;
  logic [LANES-1:0]       verdict_pass = '0;
  logic [LANES-1:0][31:0] verdict_pn = '0;
  logic [LANES-1:0]       verdict_fallback = '0;

  logic                   packet_done_valid = 1'b0;
  logic [5:0]             packet_done_entry = '0;
  logic                   delivered_valid = 1'b0;
  logic [5:0]             delivered_entry = '0;

  logic                   entry_alloc_valid;
  logic [5:0]             entry_alloc_entry;
  logic                   entry_free_valid;
  logic [5:0]             entry_free_entry;

  logic [15:0]            age_timeout = 16'd0;
  logic [6:0]             live_entries;
  logic                   event_entry_aged;

  always #0.5 clk = ~clk;

  qid_conn #(
    .LANES              (LANES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_slot        (lookup_slot),
    .lookup_dcid        (lookup_dcid),
    .lookup_dcid_length (lookup_dcid_length),
    .lookup_flow_tag    (lookup_flow_tag),
    .lookup_no_fallback (lookup_no_fallback),
    .answer_valid       (answer_valid),
    .answer_slot        (answer_slot),
    .answer_action      (answer_action),
    .answer_entry       (answer_entry),
    .answer_flow_tag    (answer_flow_tag),
    .answer_largest_pn  (answer_largest_pn),
    .answer_pn_valid    (answer_pn_valid),
    .answer_fallback    (answer_fallback),
    .derive_valid       (derive_valid),
    .derive_ready       (derive_ready),
    .derive_entry       (derive_entry),
    .derive_dcid        (derive_dcid),
    .derive_dcid_length (derive_dcid_length),
    .keys_ready_valid   (keys_ready_valid),
    .keys_ready_entry   (keys_ready_entry),
    .verdict_valid      (verdict_valid),
    .verdict_entry      (verdict_entry),
    .verdict_pass       (verdict_pass),
    .verdict_pn         (verdict_pn),
    .verdict_fallback   (verdict_fallback),
    .packet_done_valid  (packet_done_valid),
    .packet_done_entry  (packet_done_entry),
    .delivered_valid    (delivered_valid),
    .delivered_entry    (delivered_entry),
    .entry_alloc_valid  (entry_alloc_valid),
    .entry_alloc_entry  (entry_alloc_entry),
    .entry_free_valid   (entry_free_valid),
    .entry_free_entry   (entry_free_entry),
    .age_timeout        (age_timeout),
    .live_entries       (live_entries),
    .event_entry_aged   (event_entry_aged)
  );

  // ===========================================================================
  // Reference hash, section 2.2
  // ===========================================================================

  function automatic logic [11:0] dcid_hash(input logic [159:0] dcid, input logic [4:0] length);
    logic [11:0] t;
    t = {7'd0, length};
    for (int i = 0; i < 20; i++) begin
      if (i < int'(length)) begin
        t = t ^ ({4'd0, dcid[8*i +: 8]} << ((3 * i) % 5));
      end
    end
    return t;
  endfunction

  function automatic logic [5:0] hash0(input logic [159:0] dcid, input logic [4:0] length);
    logic [11:0] t;
    t = dcid_hash(dcid, length);
    return t[5:0] ^ t[11:6];
  endfunction

  function automatic logic [5:0] hash1(input logic [159:0] dcid, input logic [4:0] length);
    logic [11:0] t;
    t = dcid_hash(dcid, length);
    return hash0(dcid, length) ^ (t[11:6] | 6'd1);
  endfunction

  function automatic logic [5:0] tag_hash(input logic [31:0] tag);
    return tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ tag[29:24] ^ {4'd0, tag[31:30]};
  endfunction

  // ===========================================================================
  // Checks and event logs
  // ===========================================================================

  int errors = 0;
  int cycle  = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  int free_count  = 0;
  int alloc_count = 0;
  int aged_count  = 0;
  int free_cycle  [64];
  int alloc_cycle [64];
  int frees_of    [64];

  logic [63:0] alive = '0;
  logic [63:0] used  = '0;

  int          derive_count = 0;
  logic [5:0]  derive_log_entry  [64];
  logic [159:0] derive_log_dcid  [64];
  logic [4:0]  derive_log_length [64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (entry_free_valid) begin
        check((^(entry_free_entry)) !== 1'bx, "free entry unknown");
        free_count <= free_count + 1;
        free_cycle[entry_free_entry] <= cycle;
        frees_of[entry_free_entry]   <= frees_of[entry_free_entry] + 1;
        check(alive[entry_free_entry], "free of an entry not allocated");
        alive[entry_free_entry] = 1'b0;
      end
      if (entry_alloc_valid) begin
        check((^(entry_alloc_entry)) !== 1'bx, "allocated entry unknown");
        alloc_count <= alloc_count + 1;
        alloc_cycle[entry_alloc_entry] <= cycle;
        check(!alive[entry_alloc_entry], "allocation of an entry not reported free");
        alive[entry_alloc_entry] = 1'b1;
        used[entry_alloc_entry]  = 1'b1;
      end
      if (event_entry_aged) begin
        aged_count <= aged_count + 1;
      end
      if (derive_valid & derive_ready) begin
        derive_log_entry[derive_count]  <= derive_entry;
        derive_log_dcid[derive_count]   <= derive_dcid;
        derive_log_length[derive_count] <= derive_dcid_length;
        derive_count <= derive_count + 1;
      end
      check((^{lookup_ready, answer_valid, derive_valid, entry_alloc_valid,
               entry_free_valid, event_entry_aged, live_entries}) !== 1'bx, "control output unknown");
      if (answer_valid) begin
        check((^({answer_action, answer_entry, answer_fallback})) !== 1'bx, "answer unknown");
        check(lookup_ready, "answer without lookup_ready");
        check(answer_slot == lookup_slot, "answer slot");
      end
      check(!(entry_alloc_valid & entry_free_valid & (entry_alloc_entry == entry_free_entry)),
            "free and allocation of one entry in one cycle");
      check(dut.leave_count <= 3'd4, "count decrement queue overflow");
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  logic [1:0]  got_action;
  logic [5:0]  got_entry;
  logic [31:0] got_tag;
  logic [31:0] got_pn;
  logic        got_pn_valid;
  logic        got_fallback;
  int          lookup_cycles;

  task automatic check_live();
    tick(4);
    check(int'(live_entries) == $countones(alive), $sformatf("live entries %0d, expected %0d",
                                                              live_entries, $countones(alive)));
  endtask

  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic lookup(input logic [159:0] dcid, input logic [4:0] length,
                        input logic [31:0] tag, input logic no_fallback);
    int start;
    lookup_valid       = 1'b1;
    lookup_slot        = lookup_slot + 3'd1;
    lookup_dcid        = dcid;
    lookup_dcid_length = length;
    lookup_flow_tag    = tag;
    lookup_no_fallback = no_fallback;
    start = cycle;
    do begin
      @(posedge clk);
      #0.1;
    end while (!(answer_valid === 1'b1) && (cycle - start < 200));
    check(answer_valid === 1'b1, "lookup answered");
    got_action   = answer_action;
    got_entry    = answer_entry;
    got_tag      = answer_flow_tag;
    got_pn       = answer_largest_pn;
    got_pn_valid = answer_pn_valid;
    got_fallback = answer_fallback;
    lookup_cycles = cycle - start;
    @(posedge clk);
    #0.1;
    lookup_valid = 1'b0;
    check(answer_valid === 1'b0, "answer is one pulse");
  endtask

  // Lookups start at an edge and answer a fixed number of cycles later when
  // the table is idle; this one raises lookup_valid and returns at once.
  task automatic lookup_start(input logic [159:0] dcid, input logic [4:0] length,
                              input logic [31:0] tag, input logic no_fallback);
    lookup_valid       = 1'b1;
    lookup_slot        = lookup_slot + 3'd1;
    lookup_dcid        = dcid;
    lookup_dcid_length = length;
    lookup_flow_tag    = tag;
    lookup_no_fallback = no_fallback;
  endtask

  task automatic lookup_finish();
    int start;
    start = cycle;
    while (!(answer_valid === 1'b1) && (cycle - start < 200)) begin
      @(posedge clk);
      #0.1;
    end
    check(answer_valid === 1'b1, "lookup answered");
    got_action   = answer_action;
    got_entry    = answer_entry;
    got_tag      = answer_flow_tag;
    got_pn       = answer_largest_pn;
    got_pn_valid = answer_pn_valid;
    got_fallback = answer_fallback;
    @(posedge clk);
    #0.1;
    lookup_valid = 1'b0;
  endtask

  task automatic verdict(input int lane, input logic [5:0] entry, input logic pass,
                         input logic [31:0] pn, input logic fallback);
    verdict_valid[lane]    = 1'b1;
    verdict_entry[lane]    = entry;
    verdict_pass[lane]     = pass;
    verdict_pn[lane]       = pn;
    verdict_fallback[lane] = fallback;
  endtask

  task automatic verdicts_end();
    tick();
    verdict_valid = '0;
  endtask

  task automatic done(input logic [5:0] entry);
    packet_done_valid = 1'b1;
    packet_done_entry = entry;
    tick();
    packet_done_valid = 1'b0;
  endtask

  task automatic keys(input logic [5:0] entry);
    keys_ready_valid = 1'b1;
    keys_ready_entry = entry;
    tick();
    keys_ready_valid = 1'b0;
  endtask

  task automatic deliver(input logic [5:0] entry);
    delivered_valid = 1'b1;
    delivered_entry = entry;
    tick();
    delivered_valid = 1'b0;
  endtask

  // Random DCID of a given length whose h0 (and h1 when asked) is given
  function automatic logic [159:0] random_dcid(input logic [4:0] length);
    logic [159:0] d;
    d = '0;
    for (int i = 0; i < int'(length); i++) begin
      d[8*i +: 8] = 8'($urandom);
    end
    return d;
  endfunction

  function automatic logic [159:0] dcid_at(input logic [4:0] length, input logic [5:0] want_h0,
                                           input logic use_h1, input logic [5:0] want_h1);
    logic [159:0] d;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      d = random_dcid(length);
      if ((hash0(d, length) == want_h0) && (!use_h1 || (hash1(d, length) == want_h1))) begin
        return d;
      end
    end
    errors++;
    $display("ERROR: no DCID found for h0 %0d", want_h0);
    return d;
  endfunction

  // An entry not used yet by the test, checked against both probes
  function automatic logic [159:0] fresh_dcid(input logic [4:0] length);
    logic [159:0] d;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      d = random_dcid(length);
      if (!used[hash0(d, length)] && !used[hash1(d, length)]) begin
        return d;
      end
    end
    errors++;
    $display("ERROR: no DCID with both probes unused");
    return d;
  endfunction

  // A flow tag whose index slot no earlier tag of the test has used
  logic [63:0] slot_used = '0;

  function automatic logic [31:0] fresh_tag();
    logic [31:0] tag;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      tag = $urandom;
      if (!slot_used[tag_hash(tag)]) begin
        slot_used[tag_hash(tag)] = 1'b1;
        return tag;
      end
    end
    errors++;
    $display("ERROR: no free flow-tag slot");
    return tag;
  endfunction

  // A DCID whose h0 is the given entry and whose h1 is taken by a new
  // deriving entry, so that only the given entry could be allocated
  task automatic colliding_dcid(input logic [4:0] length, input logic [5:0] target,
                                   output logic [159:0] dcid);
    logic [159:0] occupant;
    do begin
      dcid = dcid_at(length, target, 1'b0, 6'd0);
    end while (alive[hash1(dcid, length)]);
    occupant = dcid_at(5'd5, hash1(dcid, length), 1'b0, 6'd0);
    lookup(occupant, 5'd5, fresh_tag(), 1'b0);
    used[got_entry] = 1'b1;
    check(got_action == LOOKUP_QUEUE && got_entry == hash1(dcid, length), "occupant allocated at h1");
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  logic [159:0] dcid_a, dcid_b, dcid_c, dcid_d, dcid_e, dcid_f, dcid_g, dcid_x, dcid_y;
  logic [5:0]   entry_a, entry_b, entry_d, entry_e, entry_f, entry_g, entry_x, entry_h;
  logic [5:0]   entry_p, entry_q;
  int           frees_before;
  int           kept_count = 0;
  int           freed_count = 0;
  int           reuse_count = 0;
  int           base_latency;

  logic [159:0] dcid_k, dcid_s, dcid_m, dcid_n, dcid_z, dcid_r;
  logic [31:0]  tag_k, tag_m, tag_f, tag_r;
  logic [5:0]   entry_k, entry_m, entry_n, entry_s, entry_r;
  int           derives_before;

  localparam logic [511:0] FIXED_TAGS = {
    32'h1234_5678, 32'h0BBB_0001, 32'h0DDD_0001, 32'h0CCC_0001, 32'h0666_0001, 32'h0777_0001,
    32'h0888_0001, 32'h0999_0001, 32'h0C0C_0001, 32'h0D0D_0001, 32'h0E0E_0001, 32'h0AAA_0001,
    32'h0AAA_0002, 32'h0B0B_0001, 32'h0B0B_0002, 32'h1234_5639
  };

  initial begin
    for (int e = 0; e < 64; e++) begin
      free_cycle[e]  = -1;
      alloc_cycle[e] = -1;
      frees_of[e]    = 0;
    end

    // slots of the fixed tags below
    for (int i = 0; i < 16; i++) begin
      slot_used[tag_hash(FIXED_TAGS[32*i +: 32])] = 1'b1;
    end

    tick(4);
    rst = 1'b0;
    tick(2);
    check(live_entries == 7'd0, "no live entry after reset");

    // -------------------------------------------------------------------------
    // Allocation, derivation request and hit
    // -------------------------------------------------------------------------
    dcid_a = fresh_dcid(5'd8);
    lookup(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    base_latency = lookup_cycles;
    entry_a = got_entry;
    used[entry_a] = 1'b1;
    check(got_action == LOOKUP_QUEUE, "A allocated");
    check(entry_a == hash0(dcid_a, 5'd8), "A at h0");
    check(got_tag == 32'h1234_5678 && !got_pn_valid && !got_fallback, "A answer fields");
    check(alloc_cycle[entry_a] >= 0 && frees_of[entry_a] == 0, "A alloc pulse, no free pulse");
    tick(4);
    check(derive_count == 1 && derive_log_entry[0] == entry_a, "A derivation request");
    check(derive_log_dcid[0] == dcid_a && derive_log_length[0] == 5'd8, "A derivation DCID");
    check(live_entries == 7'd1, "one live entry");

    // bytes beyond the length take no part
    lookup(dcid_a | (160'hFF << 100), 5'd8, 32'h1234_5678, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_a && !got_fallback, "A hit");
    keys(entry_a);

    // -------------------------------------------------------------------------
    // Largest packet number, passes on both lanes
    // -------------------------------------------------------------------------
    verdict(0, entry_a, 1'b1, 32'd5, 1'b0);
    verdicts_end();
    tick(6);
    lookup(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    check(got_pn_valid && got_pn == 32'd5, "PN 5 stored");
    verdict(0, entry_a, 1'b1, 32'd3, 1'b0);
    verdicts_end();
    tick(6);
    lookup(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    check(got_pn == 32'd5, "PN keeps the maximum");
    verdict(0, entry_a, 1'b1, 32'd12, 1'b0);
    verdict(1, entry_a, 1'b1, 32'd10, 1'b0);
    verdicts_end();
    lookup(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    check(got_pn == 32'd12, "PN of simultaneous passes");
    // A: six packets queued, three passed; retire them all
    repeat (3) done(entry_a);
    verdict(0, entry_a, 1'b1, 32'd13, 1'b0);
    verdict(1, entry_a, 1'b1, 32'd14, 1'b0);
    verdicts_end();
    repeat (2) done(entry_a);
    verdict(1, entry_a, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(8);
    check(frees_of[entry_a] == 0, "A with passes is never freed by a failure");

    // -------------------------------------------------------------------------
    // DCID collisions on h0 and h1
    // -------------------------------------------------------------------------
    dcid_b = dcid_at(5'd12, entry_a, 1'b0, 6'd0);
    lookup(dcid_b, 5'd12, 32'h0BBB_0001, 1'b0);
    entry_b = got_entry;
    used[entry_b] = 1'b1;
    check(got_action == LOOKUP_QUEUE && entry_b == hash1(dcid_b, 5'd12), "B allocated at h1");
    lookup(dcid_b, 5'd12, 32'h0BBB_0001, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_b, "B hit at h1");

    // D occupies the h1 of C, so C finds both probes live
    dcid_c = dcid_at(5'd20, entry_a, 1'b0, 6'd0);
    dcid_d = dcid_at(5'd4, hash1(dcid_c, 5'd20), 1'b0, 6'd0);
    if (hash1(dcid_c, 5'd20) != entry_b) begin
      lookup(dcid_d, 5'd4, 32'h0DDD_0001, 1'b0);
      entry_d = got_entry;
      used[entry_d] = 1'b1;
      check(got_action == LOOKUP_QUEUE && entry_d == hash1(dcid_c, 5'd20), "D allocated");
    end
    lookup(dcid_c, 5'd20, 32'h0CCC_0001, 1'b0);
    check(got_action == LOOKUP_DROP_COLLISION, "C collides");

    // -------------------------------------------------------------------------
    // Flow-tag match and retry
    // -------------------------------------------------------------------------
    dcid_e = fresh_dcid(5'd8);
    lookup(dcid_e, 5'd8, 32'h1234_5678, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_a && got_fallback, "E matches A's tag");
    check(got_tag == 32'h1234_5678 && got_pn == 32'd14, "E gets A's tag and PN");
    verdict(0, entry_a, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    lookup(dcid_e, 5'd8, 32'h1234_5678, 1'b1);
    entry_e = got_entry;
    used[entry_e] = 1'b1;
    check(got_action == LOOKUP_QUEUE && !got_fallback && entry_e == hash0(dcid_e, 5'd8), "E retry allocates");
    tick(2);
    check(frees_of[entry_a] == 0, "fallback failure leaves A alone");

    // A has passed packets, so the retry left the index naming A
    dcid_f = fresh_dcid(5'd6);
    lookup(dcid_f, 5'd6, 32'h1234_5678, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_a && got_fallback, "index kept on a proven entry");
    verdict(1, entry_a, 1'b0, 32'd0, 1'b1);
    verdicts_end();

    // same index slot, different tag: no match
    lookup(dcid_f, 5'd6, 32'h1234_5678 ^ 32'h0000_0041, 1'b0);
    entry_f = got_entry;
    used[entry_f] = 1'b1;
    check(tag_hash(32'h1234_5678 ^ 32'h0000_0041) == tag_hash(32'h1234_5678), "tag slot");
    check(got_action == LOOKUP_QUEUE && !got_fallback && entry_f == hash0(dcid_f, 5'd6), "other tag allocates");

    // F took the index from A, whose tag differs, and matches while deriving
    dcid_x = fresh_dcid(5'd3);
    lookup(dcid_x, 5'd3, 32'h1234_5678 ^ 32'h0000_0041, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_f && got_fallback, "match on a deriving entry");
    verdict(1, entry_f, 1'b0, 32'd0, 1'b1);
    verdicts_end();

    // -------------------------------------------------------------------------
    // Tag failure with a second packet in flight
    // -------------------------------------------------------------------------
    dcid_g = fresh_dcid(5'd10);
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    entry_g = got_entry;
    used[entry_g] = 1'b1;
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    keys(entry_g);
    verdict(0, entry_g, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_g] == 0, "G kept while a packet is in flight");
    verdict(1, entry_g, 1'b1, 32'd7, 1'b0);
    verdicts_end();
    done(entry_g);
    tick(4);
    check(frees_of[entry_g] == 0, "G kept after its second packet passed");
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_g && got_pn == 32'd7, "G still hit");
    done(entry_g);

    // the same with the second packet failing too
    dcid_x = fresh_dcid(5'd9);
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    entry_x = got_entry;
    used[entry_x] = 1'b1;
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    keys(entry_x);
    frees_before = free_count;
    verdict(0, entry_x, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_x] == 0, "X kept while a packet is in flight");
    verdict(0, entry_x, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_x] == 1, "X freed when its count reaches zero");
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_x, "X allocated again");
    check(alloc_cycle[entry_x] > free_cycle[entry_x], "free reported before the new allocation");
    keys(entry_x);

    // -------------------------------------------------------------------------
    // Simultaneous verdicts
    // -------------------------------------------------------------------------
    // both lanes fail on X at once: one free
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    frees_before = frees_of[entry_x];
    verdict(0, entry_x, 1'b0, 32'd0, 1'b0);
    verdict(1, entry_x, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_x] == frees_before + 1, "double failure frees once");

    // fail and pass on one entry at once: no mark
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    lookup(dcid_x, 5'd9, 32'h0777_0001, 1'b0);
    keys(entry_x);
    frees_before = frees_of[entry_x];
    verdict(0, entry_x, 1'b0, 32'd0, 1'b0);
    verdict(1, entry_x, 1'b1, 32'd1, 1'b0);
    verdicts_end();
    done(entry_x);
    tick(4);
    check(frees_of[entry_x] == frees_before, "pass beside a failure keeps the entry");

    // two entries, each with a marked packet, fail on both lanes at once
    dcid_y = fresh_dcid(5'd7);
    lookup(dcid_y, 5'd7, 32'h0888_0001, 1'b0);
    entry_p = got_entry;
    used[entry_p] = 1'b1;
    keys(entry_p);
    dcid_c = fresh_dcid(5'd11);
    lookup(dcid_c, 5'd11, 32'h0999_0001, 1'b0);
    entry_q = got_entry;
    used[entry_q] = 1'b1;
    keys(entry_q);
    check_live();
    verdict(0, entry_p, 1'b0, 32'd0, 1'b0);
    verdict(1, entry_q, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_p] == 1 && frees_of[entry_q] == 1, "two frees in one cycle both reported");

    // a verdict, a packet end and a lookup commit on one entry in one cycle
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    // G holds two packets, one passed earlier, so no mark can arise
    lookup_start(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    tick(base_latency - 1);
    verdict(0, entry_g, 1'b0, 32'd0, 1'b0);
    verdict(1, entry_g, 1'b1, 32'd20, 1'b0);
    packet_done_valid = 1'b1;
    packet_done_entry = entry_g;
    tick();
    verdict_valid     = '0;
    packet_done_valid = 1'b0;
    lookup_finish();
    check(got_action == LOOKUP_QUEUE && got_entry == entry_g, "G queued beside its verdicts");
    // one left, failing after a pass
    verdict(0, entry_g, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_g] == 0, "G never marked after a pass");

    // a failure marks only its own entry, not an idle one with nothing passed
    tag_k  = fresh_tag();
    tag_m  = fresh_tag();
    dcid_k = fresh_dcid(5'd5);
    lookup(dcid_k, 5'd5, tag_k, 1'b0);
    entry_p = got_entry;
    used[entry_p] = 1'b1;
    keys(entry_p);
    verdict(0, entry_p, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    dcid_z = fresh_dcid(5'd7);
    lookup(dcid_z, 5'd7, tag_m, 1'b0);
    entry_q = got_entry;
    used[entry_q] = 1'b1;
    keys(entry_q);
    verdict(1, entry_q, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(10);
    check(frees_of[entry_q] == 1 && frees_of[entry_p] == 0, "a failure marks only its own entry");
    lookup(dcid_k, 5'd5, tag_k, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_p, "unmarked entry still hit");
    verdict(0, entry_p, 1'b0, 32'd0, 1'b1);
    verdicts_end();

    // -------------------------------------------------------------------------
    // Failure of the last packet while a lookup of the entry runs
    // -------------------------------------------------------------------------
    lookup(dcid_y, 5'd7, 32'h0888_0001, 1'b0);
    entry_p = got_entry;
    keys(entry_p);
    for (int offset = 3; offset <= base_latency; offset++) begin
      // entry P holds one packet; it fails while a second lookup of P runs
      lookup_start(dcid_y, 5'd7, 32'h0888_0001, 1'b0);
      frees_before = frees_of[entry_p];
      tick(offset - 1);
      verdict(0, entry_p, 1'b0, 32'd0, 1'b0);
      tick();
      verdict_valid = '0;
      lookup_finish();
      tick(3);
      if (got_entry == entry_p && got_action == LOOKUP_QUEUE && frees_of[entry_p] == frees_before) begin
        // the lookup came first: P kept with the new packet, which now fails
        kept_count++;
        keys(entry_p);
        verdict(0, entry_p, 1'b0, 32'd0, 1'b0);
        verdicts_end();
        tick(3);
        check(frees_of[entry_p] == frees_before + 1, "P freed after the late packet fails");
      end else begin
        // the failure came first: P freed, then allocated again
        freed_count++;
        check(frees_of[entry_p] == frees_before + 1, "P freed once");
        check(got_action == LOOKUP_QUEUE && alloc_cycle[got_entry] > free_cycle[entry_p], "P reallocated after its free");
        entry_p = got_entry;
        keys(entry_p);
        verdict(0, entry_p, 1'b0, 32'd0, 1'b0);
        verdicts_end();
        tick(3);
      end
      lookup(dcid_y, 5'd7, 32'h0888_0001, 1'b0);
      entry_p = got_entry;
      keys(entry_p);
    end

    check(kept_count > 0 && freed_count > 0, "failure met both sides of the lookup");

    // Two releases in one cycle while a lookup may reuse one of them, at
    // every offset: the reused one is reported ahead of its allocation, and
    // neither twice.
    dcid_x = fresh_dcid(5'd13);
    lookup(dcid_x, 5'd13, 32'h0C0C_0001, 1'b0);
    used[got_entry] = 1'b1;
    dcid_c = fresh_dcid(5'd14);
    used[hash0(dcid_c, 5'd14)] = 1'b1;
    dcid_d = fresh_dcid(5'd15);
    used[hash0(dcid_d, 5'd15)] = 1'b1;
    dcid_y = dcid_at(5'd16, hash0(dcid_d, 5'd15), 1'b0, 6'd0);
    for (int offset = 0; offset <= base_latency + 1; offset++) begin
      lookup(dcid_c, 5'd14, 32'h0D0D_0001, 1'b0);
      entry_p = got_entry;
      lookup(dcid_d, 5'd15, 32'h0E0E_0001, 1'b0);
      entry_q = got_entry;
      keys(entry_p);
      keys(entry_q);
      frees_before = frees_of[entry_p] + frees_of[entry_q];
      lookup_start(dcid_y, 5'd16, 32'h0C0C_0001 ^ 32'h0000_0041, 1'b0);
      tick(offset);
      verdict(0, entry_p, 1'b0, 32'd0, 1'b0);
      verdict(1, entry_q, 1'b0, 32'd0, 1'b0);
      tick();
      verdict_valid = '0;
      lookup_finish();
      tick(3);
      check(frees_of[entry_p] + frees_of[entry_q] == frees_before + 2, "both releases reported once");
      if (got_action == LOOKUP_QUEUE) begin
        // reused Q, or allocated at the second probe when Q was still live
        if (got_entry == entry_q) begin
          reuse_count++;
          check(free_cycle[entry_q] < alloc_cycle[entry_q], "report order");
        end else begin
          check(got_entry == hash1(dcid_y, 5'd16), "allocated at the second probe");
        end
        entry_h = got_entry;
        keys(entry_h);
        verdict(0, entry_h, 1'b0, 32'd0, 1'b0);
        verdicts_end();
        tick(3);
      end
      check_live();
    end
    check(reuse_count > 0, "a release was reused");

    // -------------------------------------------------------------------------
    // Delivered entries
    // -------------------------------------------------------------------------
    check_live();
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    deliver(entry_g);
    lookup(dcid_g, 5'd10, 32'h0666_0001, 1'b0);
    check(got_action == LOOKUP_DROP_DELIVERED && got_entry == entry_g, "delivered hit drops");
    // G still holds two packets: a colliding DCID can't take it
    colliding_dcid(5'd5, entry_g, dcid_y);
    lookup(dcid_y, 5'd5, 32'h0AAA_0001, 1'b0);
    check(got_action == LOOKUP_DROP_COLLISION, "delivered entry with packets is kept");
    done(entry_g);
    done(entry_g);
    frees_before = frees_of[entry_g];
    lookup(dcid_y, 5'd5, 32'h0AAA_0001, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_g, "delivered entry reused");
    check(frees_of[entry_g] == frees_before + 1, "reused entry reported free");
    check(free_cycle[entry_g] < alloc_cycle[entry_g], "free reported before allocation");
    tick(6);
    check(derive_log_entry[derive_count - 1] == entry_g && derive_log_dcid[derive_count - 1] == dcid_y,
          "derivation for the reused entry");

    // -------------------------------------------------------------------------
    // Later Initial after delivery: flow-tag match on the delivered entry
    // -------------------------------------------------------------------------
    tag_k  = fresh_tag();
    dcid_k = fresh_dcid(5'd8);
    lookup(dcid_k, 5'd8, tag_k, 1'b0);
    entry_k = got_entry;
    used[entry_k] = 1'b1;
    check(got_action == LOOKUP_QUEUE && !got_fallback && entry_k == hash0(dcid_k, 5'd8), "K allocated");
    keys(entry_k);
    verdict(0, entry_k, 1'b1, 32'd1, 1'b0);
    verdicts_end();
    done(entry_k);
    deliver(entry_k);

    // a DCID with K at h0 and a deriving entry at h1
    colliding_dcid(5'd6, entry_k, dcid_y);
    tick(6);
    derives_before = derive_count;

    // the client's next Initial carries the server's connection ID
    dcid_s = fresh_dcid(5'd8);
    lookup(dcid_s, 5'd8, tag_k, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_k && got_fallback,
          "later Initial queued with the delivered entry");
    check(got_tag == tag_k && got_pn_valid && got_pn == 32'd1, "later Initial gets K's tag and PN");

    // its packet in flight keeps K from reuse by a colliding DCID
    lookup(dcid_y, 5'd6, fresh_tag(), 1'b0);
    check(got_action == LOOKUP_DROP_COLLISION, "delivered entry with a packet in flight kept");
    tick(6);
    check(derive_count == derives_before, "no derivation for the later Initial");

    // its pass updates the PN and leaves K delivered
    verdict(1, entry_k, 1'b1, 32'd2, 1'b1);
    verdicts_end();
    lookup(dcid_k, 5'd8, tag_k, 1'b0);
    check(got_action == LOOKUP_DROP_DELIVERED && got_entry == entry_k, "K still delivered after the pass");
    lookup(dcid_s, 5'd8, tag_k, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_k && got_fallback && got_pn == 32'd2,
          "second later Initial matches K with the new PN");
    done(entry_k);
    lookup(dcid_y, 5'd6, fresh_tag(), 1'b0);
    check(got_action == LOOKUP_DROP_COLLISION, "K kept until its last packet leaves");

    // a failure of the last one releases it to rule 3, unmarked
    frees_before = frees_of[entry_k];
    verdict(0, entry_k, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    tick(4);
    check(frees_of[entry_k] == frees_before, "failed later Initial leaves K alone");
    lookup(dcid_y, 5'd6, fresh_tag(), 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_k && !got_fallback, "idle delivered K reused");
    check(frees_of[entry_k] == frees_before + 1 && free_cycle[entry_k] < alloc_cycle[entry_k],
          "K reported free before its reuse");
    keys(entry_k);
    verdict(0, entry_k, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_k] == frees_before + 2, "reused K freed by its failure");

    // -------------------------------------------------------------------------
    // New connection from the socket of a delivered one
    // -------------------------------------------------------------------------
    tag_m  = fresh_tag();
    dcid_m = fresh_dcid(5'd9);
    lookup(dcid_m, 5'd9, tag_m, 1'b0);
    entry_m = got_entry;
    used[entry_m] = 1'b1;
    keys(entry_m);
    verdict(0, entry_m, 1'b1, 32'd0, 1'b0);
    verdicts_end();
    done(entry_m);
    deliver(entry_m);

    // the new Initial fails its tag under M's keys and is retried
    dcid_n = fresh_dcid(5'd9);
    lookup(dcid_n, 5'd9, tag_m, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_m && got_fallback, "N matches delivered M");
    frees_before   = frees_of[entry_m];
    derives_before = derive_count;
    verdict(0, entry_m, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    lookup(dcid_n, 5'd9, tag_m, 1'b1);
    entry_n = got_entry;
    used[entry_n] = 1'b1;
    check(got_action == LOOKUP_QUEUE && !got_fallback && entry_n == hash0(dcid_n, 5'd9), "N retry allocates");
    tick(6);
    check(derive_count == derives_before + 1 && derive_log_entry[derive_count - 1] == entry_n &&
          derive_log_dcid[derive_count - 1] == dcid_n, "derivation for N");
    check(frees_of[entry_m] == frees_before, "M kept");
    lookup(dcid_m, 5'd9, tag_m, 1'b0);
    check(got_action == LOOKUP_DROP_DELIVERED && got_entry == entry_m, "M still delivered");

    // the index still names M, which has passed
    dcid_z = fresh_dcid(5'd9);
    lookup(dcid_z, 5'd9, tag_m, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_m && got_fallback, "index kept on delivered M");
    verdict(1, entry_m, 1'b0, 32'd0, 1'b1);
    verdicts_end();

    // once N passes a packet the index names N
    keys(entry_n);
    verdict(1, entry_n, 1'b1, 32'd0, 1'b0);
    verdicts_end();
    lookup(dcid_z, 5'd9, tag_m, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_n && got_fallback, "index moved to N by its pass");
    verdict(0, entry_n, 1'b1, 32'd1, 1'b1);
    verdicts_end();
    done(entry_n);
    done(entry_n);

    // -------------------------------------------------------------------------
    // Forged packet on a connection's flow before its first pass
    // -------------------------------------------------------------------------
    tag_f  = fresh_tag();
    dcid_c = fresh_dcid(5'd8);
    derives_before = derive_count;
    lookup(dcid_c, 5'd8, tag_f, 1'b0);
    entry_h = got_entry;
    used[entry_h] = 1'b1;

    // a forged copy with the server's connection ID matches H, fails, and
    // its retry takes the index while H has passed nothing
    dcid_s = fresh_dcid(5'd8);
    lookup(dcid_s, 5'd8, tag_f, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_h && got_fallback, "forged packet matches H");
    keys(entry_h);
    verdict(0, entry_h, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    lookup(dcid_s, 5'd8, tag_f, 1'b1);
    entry_s = got_entry;
    used[entry_s] = 1'b1;
    check(got_action == LOOKUP_QUEUE && !got_fallback && entry_s == hash0(dcid_s, 5'd8), "forged retry allocates");
    lookup(fresh_dcid(5'd8), 5'd8, tag_f, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_s && got_fallback, "index taken by the retry");
    keys(entry_s);
    verdict(0, entry_s, 1'b0, 32'd0, 1'b1);
    verdict(1, entry_s, 1'b0, 32'd0, 1'b0);
    verdicts_end();
    tick(4);
    check(frees_of[entry_s] == 1, "forged entry freed");
    check(frees_of[entry_h] == 0, "H kept");

    // H's first packet passes and takes the index back, right after a
    // lookup of another flow
    lookup(dcid_m, 5'd9, tag_m, 1'b0);
    check(got_action == LOOKUP_DROP_DELIVERED && got_entry == entry_m, "M still delivered");
    verdict(1, entry_h, 1'b1, 32'd0, 1'b0);
    verdicts_end();
    done(entry_h);
    lookup(dcid_s, 5'd8, tag_f, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_h && got_fallback && got_pn_valid,
          "H's later Initial finds H by its flow tag");
    tick(6);
    check(derive_count == derives_before + 2, "two derivations, H's and the forged retry's");
    verdict(0, entry_h, 1'b1, 32'd1, 1'b1);
    verdicts_end();
    done(entry_h);
    check_live();

    // -------------------------------------------------------------------------
    // Derivation requests wait for the key-derivation unit, in order
    // -------------------------------------------------------------------------
    // The unit holds derive_ready until it takes a request, so it is lowered
    // here only while no request is presented.
    tick(6);
    check(!derive_valid, "no request pending");
    derive_ready = 1'b0;
    frees_before = derive_count;
    dcid_c = fresh_dcid(5'd3);
    lookup(dcid_c, 5'd3, 32'h0B0B_0001, 1'b0);
    entry_h = got_entry;
    used[entry_h] = 1'b1;
    dcid_d = fresh_dcid(5'd1);
    lookup(dcid_d, 5'd1, 32'h0B0B_0002, 1'b0);
    entry_d = got_entry;
    used[entry_d] = 1'b1;
    tick(5);
    check(derive_count == frees_before, "no request while the unit is busy");
    derive_ready = 1'b1;
    tick(10);
    check(derive_count == frees_before + 2, "two requests");
    check(derive_log_entry[frees_before] == entry_h && derive_log_dcid[frees_before] == dcid_c, "first in order");
    check(derive_log_entry[frees_before + 1] == entry_d && derive_log_length[frees_before + 1] == 5'd1,
          "second in order");

    // -------------------------------------------------------------------------
    // Aging
    // -------------------------------------------------------------------------
    // H is deriving with one packet, D is ready with none, E ready with one
    keys(entry_d);
    verdict(0, entry_d, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    keys(entry_e);
    lookup(dcid_e, 5'd8, 32'h1234_5678, 1'b1);
    check(got_entry == entry_e, "E hit");
    verdict(0, entry_h, 1'b0, 32'd0, 1'b1);
    verdicts_end();
    tick(3000);
    check(frees_of[entry_d] == 0, "no aging while the timeout is zero");
    age_timeout = 16'd2;
    tick(5000);
    check(frees_of[entry_d] == 1, "idle ready entry aged");
    check(frees_of[entry_e] == 0, "entry with a packet in flight kept");
    check(frees_of[entry_h] == 0, "deriving entry kept");
    check(aged_count >= 1, "aged event");
    frees_before = aged_count;
    repeat (2) begin
      verdict(1, entry_e, 1'b1, 32'd3, 1'b0);
      verdicts_end();
      done(entry_e);
    end
    tick(4000);
    check(frees_of[entry_e] == 1, "entry aged once its packets left");
    check(aged_count > frees_before, "aged events counted");
    lookup(dcid_e, 5'd8, 32'h1234_5678, 1'b1);
    check(got_action == LOOKUP_QUEUE && alloc_cycle[got_entry] > free_cycle[entry_e], "aged entry allocated again");
    age_timeout = 16'd0;
    check_live();

    // -------------------------------------------------------------------------
    // Aging of a delivered entry matched by flow tag
    // -------------------------------------------------------------------------
    tag_r  = fresh_tag();
    dcid_r = fresh_dcid(5'd12);
    lookup(dcid_r, 5'd12, tag_r, 1'b0);
    entry_r = got_entry;
    used[entry_r] = 1'b1;
    keys(entry_r);
    verdict(0, entry_r, 1'b1, 32'd0, 1'b0);
    verdicts_end();
    done(entry_r);
    deliver(entry_r);
    age_timeout = 16'd2;

    // later Initials refresh the timestamp, each failing under the old keys
    dcid_s = fresh_dcid(5'd12);
    repeat (6) begin
      tick(900);
      lookup(dcid_s, 5'd12, tag_r, 1'b0);
      check(got_action == LOOKUP_QUEUE && got_entry == entry_r && got_fallback, "R matched by flow tag");
      verdict(0, entry_r, 1'b0, 32'd0, 1'b1);
      verdicts_end();
    end
    check(frees_of[entry_r] == 0, "flow-tag matches keep R young");

    // a later Initial in flight keeps R past the timeout, through its pass
    lookup(dcid_s, 5'd12, tag_r, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == entry_r && got_fallback, "R matched again");
    tick(5000);
    check(frees_of[entry_r] == 0, "delivered R with a packet in flight not aged");
    verdict(1, entry_r, 1'b1, 32'd1, 1'b1);
    verdicts_end();
    tick(3000);
    check(frees_of[entry_r] == 0, "R kept until the passed packet is done");
    done(entry_r);
    tick(4000);
    check(frees_of[entry_r] == 1, "R aged once its packet is done");
    age_timeout = 16'd0;
    check_live();

    // -------------------------------------------------------------------------
    // Reset in mid-traffic, then a lookup in the first cycle after it
    // -------------------------------------------------------------------------
    lookup_start(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    tick(3);
    rst = 1'b1;
    lookup_valid = 1'b0;
    alive = '0;
    tick(4);
    rst = 1'b0;
    check(live_entries == 7'd0 && !entry_free_valid && !entry_alloc_valid && !answer_valid,
          "quiet after reset");
    lookup(dcid_a, 5'd8, 32'h1234_5678, 1'b0);
    check(got_action == LOOKUP_QUEUE && got_entry == hash0(dcid_a, 5'd8) && !got_fallback,
          "first lookup after reset allocates");
    check_live();

    // -------------------------------------------------------------------------
    // End
    // -------------------------------------------------------------------------
    tick(10);
    check(live_entries <= 7'd64, "live count in range");
    if (errors == 0) begin
      $display("PASS qid_conn_tb (%0d cycles, lookup %0d cycles)", cycle, base_latency);
    end else begin
      $display("FAIL qid_conn_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL qid_conn_tb (watchdog)");
    $finish;
  end

endmodule
