// =============================================================================
// qid_dispatch_tb.sv : unit testbench for the dispatch unit
// =============================================================================

// Stimulus is driven with nonblocking assignments, also from initial
// blocks, to avoid races with the clock edge
/* verilator lint_off INITIALDLY */

module qid_dispatch_tb;
  import qid_pkg::*;

  parameter int LANES = 2;
  localparam int JOBS   = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                    packet_valid;
  logic                    packet_ready;
  logic [2:0]              packet_slot;
  logic [5:0]              packet_entry;
  logic [10:0]             packet_pn_offset;
  logic [11:0]             packet_end;
  logic [31:0]             packet_flow_tag;
  logic [31:0]             packet_largest_pn;
  logic                    packet_pn_valid;
  logic                    packet_fallback;
  logic                    keyjob_valid;
  logic                    keyjob_ready;
  logic [5:0]              keyjob_entry;
  logic [127:0]            keyjob_key;
  logic [95:0]             keyjob_iv;
  logic [127:0]            keyjob_hp;
  logic                    keys_ready_valid;
  logic [5:0]              keys_ready_entry;
  logic                    entry_alloc_valid;
  logic [5:0]              entry_alloc_entry;
  logic [LANES-1:0]        job_valid;
  logic [LANES-1:0]        job_ready;
  logic [2:0]              job_slot;
  logic [5:0]              job_entry;
  logic [10:0]             job_pn_offset;
  logic [11:0]             job_end;
  logic [31:0]             job_flow_tag;
  logic [31:0]             job_largest_pn;
  logic                    job_pn_valid;
  logic                    job_fallback;
  logic [127:0]            job_key;
  logic [127:0]            job_hp;
  logic [95:0]             job_iv;
  logic [127:0]            job_h;
  logic [LANES-1:0]        subkey_valid;
  logic [LANES-1:0]        subkey_ready;
  logic [127:0]            subkey_key;
  logic [LANES-1:0]        subkey_done;
  logic [LANES-1:0][127:0] subkey_h;
  logic [LANES-1:0]        lane_read_valid;
  logic [LANES-1:0]        lane_read_ready;
  logic [LANES-1:0][9:0]   lane_read_address;
  logic [127:0]            lane_read_data;
  logic [LANES-1:0]        lane_read_data_valid;
  logic                    buffer_read_valid;
  logic                    buffer_read_ready;
  logic [9:0]              buffer_read_address;
  logic [127:0]            buffer_read_data;
  logic                    buffer_read_data_valid;
  logic                    event_keys_derived;

  qid_dispatch #(
    .LANES (LANES)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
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
    .keyjob_valid           (keyjob_valid),
    .keyjob_ready           (keyjob_ready),
    .keyjob_entry           (keyjob_entry),
    .keyjob_key             (keyjob_key),
    .keyjob_iv              (keyjob_iv),
    .keyjob_hp              (keyjob_hp),
    .keys_ready_valid       (keys_ready_valid),
    .keys_ready_entry       (keys_ready_entry),
    .entry_alloc_valid      (entry_alloc_valid),
    .entry_alloc_entry      (entry_alloc_entry),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_slot               (job_slot),
    .job_entry              (job_entry),
    .job_pn_offset          (job_pn_offset),
    .job_end                (job_end),
    .job_flow_tag           (job_flow_tag),
    .job_largest_pn         (job_largest_pn),
    .job_pn_valid           (job_pn_valid),
    .job_fallback           (job_fallback),
    .job_key                (job_key),
    .job_hp                 (job_hp),
    .job_iv                 (job_iv),
    .job_h                  (job_h),
    .subkey_valid           (subkey_valid),
    .subkey_ready           (subkey_ready),
    .subkey_key             (subkey_key),
    .subkey_done            (subkey_done),
    .subkey_h               (subkey_h),
    .lane_read_valid        (lane_read_valid),
    .lane_read_ready        (lane_read_ready),
    .lane_read_address      (lane_read_address),
    .lane_read_data         (lane_read_data),
    .lane_read_data_valid   (lane_read_data_valid),
    .buffer_read_valid      (buffer_read_valid),
    .buffer_read_ready      (buffer_read_ready),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data       (buffer_read_data),
    .buffer_read_data_valid (buffer_read_data_valid),
    .event_keys_derived     (event_keys_derived)
  );

  // ===========================================================================
  // Reference values
  // ===========================================================================

  int errors;
  int cycle;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endfunction

  // Stand-in for AES-128(key, 0): any fixed function of the key serves here
  function automatic logic [127:0] subkey_of(input logic [127:0] key);
    return {key[63:0], key[127:64]} ^ 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  endfunction

  function automatic logic [127:0] word_of(input logic [9:0] address);
    return {4{22'h2a5a5a, address}};
  endfunction

  // key sets held by the model, by entry
  logic [127:0] table_key [64];
  logic [127:0] table_hp  [64];
  logic [95:0]  table_iv  [64];
  int           ready_time [64];
  int           keys_reported;
  int           derived_events;

  // ===========================================================================
  // Key derivation and connection-table model
  // ===========================================================================

  int           keyjob_list [$];
  int           derive_wait = 0;
  logic         realloc_phase = 1'b0;
  int           derive_entry;

  always @(posedge clk) begin
    if (rst) begin
      keyjob_valid      <= 1'b0;
      entry_alloc_valid <= 1'b0;
    end else begin
      entry_alloc_valid <= 1'b0;
      if (keys_ready_valid) begin
        keys_reported++;
        if (!keyjob_valid || !keyjob_ready || keys_ready_entry != keyjob_entry) begin
          fail("keys_ready without the key job transfer");
        end
        table_key[keyjob_entry] = keyjob_key;
        table_hp[keyjob_entry]  = keyjob_hp;
        table_iv[keyjob_entry]  = keyjob_iv;
        ready_time[keyjob_entry] = cycle;
      end
      if (event_keys_derived) begin
        derived_events++;
      end
      // the table allocates the entry, and the keys follow a derivation later
      if (keyjob_valid && keyjob_ready) begin
        keyjob_valid <= 1'b0;
      end else if (!keyjob_valid && derive_wait > 0) begin
        derive_wait--;
        if (derive_wait == 0) begin
          keyjob_valid <= 1'b1;
          keyjob_entry <= 6'(derive_entry);
          keyjob_key   <= {$urandom, $urandom, $urandom, $urandom};
          keyjob_iv    <= {$urandom, $urandom, $urandom};
          keyjob_hp    <= {$urandom, $urandom, $urandom, $urandom};
        end
      end else if (!keyjob_valid && keyjob_list.size() > 0 && $urandom_range(0, 7) == 0) begin
        derive_entry = keyjob_list.pop_front();
        entry_alloc_valid <= 1'b1;
        entry_alloc_entry <= 6'(derive_entry);
        ready_time[derive_entry] = -1;
        derive_wait = $urandom_range(20, 300);
        if (realloc_phase) entry_pool.push_back(6'(derive_entry));
      end
      if (subkey_valid != '0 && subkey_key != keyjob_key) begin
        fail("subkey_key differs from the key job");
      end
    end
  end

  // ===========================================================================
  // Packet source
  // ===========================================================================

  int           slot_packet [8];
  int           queue_packet [$];
  int           packet_entry_of [JOBS];
  int           packet_push_time [JOBS];
  logic [97:0]  packet_fields [JOBS];
  int           pushed;
  int           dispatched;
  int           source_limit;
  logic [5:0]   entry_pool [$];

  always @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      if (packet_valid && packet_ready) begin
        queue_packet.push_back(pushed);
        packet_push_time[pushed] = cycle;
        pushed++;
        packet_valid <= 1'b0;
      end
      if ((!packet_valid || packet_ready) && pushed < source_limit &&
          $urandom_range(0, 3) == 0) begin
        int slot;
        slot = -1;
        for (int s = 0; s < 8; s++) begin
          if (slot_packet[s] == -1 && slot == -1 && $urandom_range(0, 1) == 0) slot = s;
        end
        if (slot != -1) begin
          int id;
          logic [97:0] fields;
          id = pushed;
          slot_packet[slot] = id;
          packet_entry_of[id] = int'(entry_pool[$urandom_range(0, entry_pool.size() - 1)]);
          fields = {3'(slot), 6'(packet_entry_of[id]), 11'($urandom), 12'($urandom), $urandom,
                    $urandom, 1'($urandom), 1'($urandom)};
          packet_fields[id] = fields;
          packet_valid <= 1'b1;
          {packet_slot, packet_entry, packet_pn_offset, packet_end, packet_flow_tag,
           packet_largest_pn, packet_pn_valid, packet_fallback} <= fields;
        end
      end
    end
  end

  // ===========================================================================
  // Lane models
  // ===========================================================================

  int           lane_busy [LANES];
  int           lane_packet [LANES];
  int           lane_reads_left [LANES];
  int           lane_subkey_wait [LANES];
  logic [127:0] lane_subkey_key [LANES];
  logic [9:0]   lane_expect [2][$];
  int           lane_wait [LANES];
  logic [9:0]   lane_address [LANES];
  int           lane_read_count;
  int           subkey_jobs;

  always @(posedge clk) begin
    if (rst) begin
      job_ready       <= '0;
      subkey_ready    <= '0;
      subkey_done     <= '0;
      lane_read_valid <= '0;
    end else begin
      subkey_done <= '0;

      // subkey offers
      if ($countones(subkey_valid) > 1) fail("subkey offered to two lanes");
      for (int lane = 0; lane < LANES; lane++) begin
        if (subkey_valid[lane]) begin
          for (int lower = 0; lower < lane; lower++) begin
            if (subkey_ready[lower]) fail("subkey not offered to the lowest ready lane");
          end
          if (!subkey_ready[lane]) fail("subkey offered to a lane that is not ready");
        end
        if (subkey_valid[lane] && subkey_ready[lane]) begin
          subkey_jobs++;
          lane_subkey_wait[lane] = $urandom_range(3, 30);
          lane_subkey_key[lane]  = subkey_key;
        end
        if (lane_subkey_wait[lane] > 0) begin
          lane_subkey_wait[lane]--;
          if (lane_subkey_wait[lane] == 0) begin
            subkey_done[lane]    <= 1'b1;
            subkey_h[lane]       <= subkey_of(lane_subkey_key[lane]);
          end
        end else begin
          subkey_h[lane] <= {4{$urandom}};
        end
      end

      // packet jobs
      if ($countones(job_valid) > 1) fail("job_valid not one-hot");
      for (int lane = 0; lane < LANES; lane++) begin
        if (job_valid[lane]) begin
          for (int lower = 0; lower < lane; lower++) begin
            if (job_ready[lower] && !subkey_valid[lower]) fail("job not given to the lowest idle lane");
          end
        end
        if (job_valid[lane] && job_ready[lane]) begin
          int id;
          int position;
          position = -1;
          for (int k = 0; k < queue_packet.size(); k++) begin
            if (position == -1 && int'(packet_fields[queue_packet[k]][97:95]) == int'(job_slot)) position = k;
          end
          if (position == -1) begin
            fail($sformatf("job for slot %0d that is not queued", job_slot));
            foreach (queue_packet[k]) $display("  queued packet %0d slot %0d", queue_packet[k], packet_fields[queue_packet[k]][97:95]);
          end else begin
            id = queue_packet[position];
            if ({job_slot, job_entry, job_pn_offset, job_end, job_flow_tag, job_largest_pn,
                 job_pn_valid, job_fallback} != packet_fields[id]) begin
              fail($sformatf("job fields of packet %0d differ", id));
            end
            if (ready_time[job_entry] < 0) begin
              fail($sformatf("packet %0d dispatched before its keys", id));
            end
            if (job_key != table_key[job_entry] || job_hp != table_hp[job_entry] ||
                job_iv != table_iv[job_entry] || job_h != subkey_of(table_key[job_entry])) begin
              fail($sformatf("packet %0d keys differ from entry %0d", id, job_entry));
            end
            // an older packet whose keys were in first must not be passed over
            for (int k = 0; k < position; k++) begin
              int older;
              older = queue_packet[k];
              if (ready_time[packet_entry_of[older]] >= 0 &&
                  ready_time[packet_entry_of[older]] <= ready_time[job_entry] &&
                  ready_time[packet_entry_of[older]] + 8 < cycle) begin
                fail($sformatf("packet %0d dispatched ahead of older packet %0d", id, older));
              end
            end
            queue_packet.delete(position);
            dispatched++;
            lane_busy[lane]       = $urandom_range(5, 60);
            lane_packet[lane]     = id;
            lane_reads_left[lane] = $urandom_range(1, 12);
          end
        end
      end

      // reads of the buffer, held until taken
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read_valid[lane]) begin
          if (lane_read_ready[lane]) begin
            lane_expect[lane].push_back(lane_address[lane]);
            lane_read_valid[lane] <= 1'b0;
            lane_wait[lane] = 0;
          end else begin
            lane_wait[lane]++;
            if (lane_wait[lane] > 12) fail($sformatf("lane %0d read waits too long", lane));
          end
        end
        if (lane_read_data_valid[lane]) begin
          if (lane_expect[lane].size() == 0) begin
            fail($sformatf("lane %0d data with no read", lane));
          end else begin
            logic [9:0] want;
            want = lane_expect[lane].pop_front();
            if (lane_read_data != word_of(want)) begin
              fail($sformatf("lane %0d read data %h, expected word %h", lane, lane_read_data[9:0], want));
            end
          end
          lane_read_count++;
        end
        if ((!lane_read_valid[lane] || lane_read_ready[lane]) && lane_busy[lane] > 0 &&
            lane_reads_left[lane] > 0 && $urandom_range(0, 3) != 0) begin
          lane_address[lane]      = 10'($urandom);
          lane_read_valid[lane]   <= 1'b1;
          lane_read_address[lane] <= lane_address[lane];
          lane_reads_left[lane]--;
        end
      end

      // lane state
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_busy[lane] > 0 && lane_subkey_wait[lane] == 0) begin
          lane_busy[lane]--;
          if (lane_busy[lane] == 0 && lane_reads_left[lane] > 0) begin
            lane_busy[lane] = 1;
          end else if (lane_busy[lane] == 0) begin
            slot_packet[packet_fields[lane_packet[lane]][97:95]] = -1;
          end
        end
        job_ready[lane]    <= lane_busy[lane] == 0 && lane_subkey_wait[lane] == 0 &&
                              $urandom_range(0, 7) != 0;
        subkey_ready[lane] <= lane_subkey_wait[lane] == 0 &&
                              (lane_busy[lane] == 0 || $urandom_range(0, 9) == 0);
      end
    end
  end

  // ===========================================================================
  // Ingress buffer model
  // ===========================================================================

  logic [9:0] buffer_pipe [2];
  logic       buffer_pipe_valid [2];

  always @(posedge clk) begin
    if (rst) begin
      buffer_read_ready      <= 1'b0;
      buffer_read_data_valid <= 1'b0;
      buffer_pipe_valid[0]   <= 1'b0;
      buffer_pipe_valid[1]   <= 1'b0;
    end else begin
      buffer_pipe_valid[0]   <= buffer_read_valid && buffer_read_ready;
      buffer_pipe[0]         <= buffer_read_address;
      buffer_read_data_valid <= buffer_pipe_valid[0];
      buffer_read_data       <= buffer_pipe_valid[0] ? word_of(buffer_pipe[0]) : {4{$urandom}};
      buffer_read_ready      <= $urandom_range(0, 9) < 8;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always @(posedge clk) cycle++;

  logic requested_late = 1'b0;

  initial begin
    errors = 0;
    for (int s = 0; s < 8; s++) slot_packet[s] = -1;
    for (int e = 0; e < 64; e++) ready_time[e] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = 0;
      lane_subkey_wait[lane] = 0;
      lane_wait[lane] = 0;
      subkey_h[lane] = '0;
    end
    lane_read_address = '0;
    source_limit = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // Keys for a first set of entries, packets on them and on entries still deriving
    for (int e = 0; e < 12; e++) keyjob_list.push_back(e);
    for (int e = 0; e < 16; e++) entry_pool.push_back(6'(e));
    source_limit = 150;
    while (pushed < 150 || dispatched < pushed) begin
      @(posedge clk);
      if (cycle > 60000) break;
      if (keyjob_list.size() == 0 && cycle > 3000 && ready_time[12] < 0 && !requested_late) begin
        requested_late = 1'b1;
        for (int e = 12; e < 16; e++) keyjob_list.push_back(e);
      end
    end

    // Reallocated entries: their packets wait for the new keys. An entry
    // is reused only with no packet queued, as the connection table does.
    entry_pool.delete();
    for (int e = 4; e < 16; e++) entry_pool.push_back(6'(e));
    realloc_phase = 1'b1;
    for (int e = 0; e < 4; e++) keyjob_list.push_back(e);
    repeat (2) @(posedge clk);
    source_limit = 300;
    while (pushed < 300 || dispatched < pushed) begin
      @(posedge clk);
      if (cycle > 120000) break;
    end

    repeat (50) @(posedge clk);
    if (dispatched != 300) fail($sformatf("%0d of 300 packets dispatched", dispatched));
    if (keys_reported != 20 || derived_events != 20) begin
      fail($sformatf("%0d key sets reported, %0d events, expected 20", keys_reported, derived_events));
    end
    if (subkey_jobs != 20) fail($sformatf("%0d subkey jobs, expected 20", subkey_jobs));
    $display("packets %0d, key sets %0d, lane reads %0d, cycles %0d", dispatched, keys_reported,
             lane_read_count, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
