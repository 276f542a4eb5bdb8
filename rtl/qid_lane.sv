// =============================================================================
// qid_lane.sv : cipher lane with header protection and tag check
// =============================================================================

module qid_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Packet job from dispatch
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_slot,
  input  logic [5:0]   job_entry,
  input  logic [10:0]  job_pn_offset,
  input  logic [11:0]  job_end,
  input  logic [31:0]  job_flow_tag,
  input  logic [31:0]  job_largest_pn,
  input  logic         job_pn_valid,
  input  logic         job_fallback,
  input  logic [127:0] job_key,
  input  logic [127:0] job_hp,
  input  logic [95:0]  job_iv,
  input  logic [127:0] job_h,

  // Hash-subkey job
  input  logic         subkey_valid,
  output logic         subkey_ready,
  input  logic [127:0] subkey_key,
  output logic         subkey_done,
  output logic [127:0] subkey_h,

  // Ingress buffer reads
  output logic         read_valid,
  input  logic         read_ready,
  output logic [9:0]   read_address,
  input  logic [127:0] read_data,
  input  logic         read_data_valid,

  // Verdict
  output logic         verdict_valid,
  output logic [2:0]   verdict_slot,
  output logic [5:0]   verdict_entry,
  output logic         verdict_pass,
  output logic [31:0]  verdict_pn,
  output logic         verdict_fallback,

  // Plaintext to the frame parser
  output logic         plain_valid,
  input  logic         plain_ready,
  output logic         plain_buffer,
  output logic [10:0]  plain_length,
  output logic [5:0]   plain_entry,
  output logic [31:0]  plain_flow_tag,
  input  logic         plain_release,
  input  logic         plain_release_buffer,

  input  logic         staging_read_valid,
  output logic         staging_read_ready,
  input  logic [7:0]   staging_read_address,
  output logic [127:0] staging_read_data,
  output logic         staging_read_data_valid,

  output logic         event_tag_fail
);

  localparam int DEPTH = 3;

  // Packet steps
  localparam logic [2:0] ITEM_NUMBER  = 3'd0;
  localparam logic [2:0] ITEM_SAMPLE  = 3'd1;
  localparam logic [2:0] ITEM_HEADER  = 3'd2;
  localparam logic [2:0] ITEM_CIPHER  = 3'd3;
  localparam logic [2:0] ITEM_TAG     = 3'd4;
  localparam logic [2:0] ITEM_LENGTH  = 3'd5;
  localparam logic [2:0] ITEM_CHECK   = 3'd6;
  localparam logic [2:0] ITEM_VERDICT = 3'd7;

  // Cipher block tags, bit 2 set when a second block follows in the pair
  localparam logic [1:0] TAG_MASK   = 2'd1;
  localparam logic [1:0] TAG_SUBKEY = 2'd2;
  localparam logic [1:0] TAG_DATA   = 2'd3;

  // Key choice for the AES pair
  localparam logic [1:0] KEY_PACKET = 2'd0;
  localparam logic [1:0] KEY_HP     = 2'd1;
  localparam logic [1:0] KEY_SUBKEY = 2'd2;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic         lane_clk;
  logic         lane_enable;
  logic         active;
  logic         aes_busy;
  logic         first_valid;
  logic         second_valid;

  // Slot ownership, the plaintext offer and the staging read port stay on
  // the free-running clock because the frame parser uses them at any time.
  assign lane_enable = rst | job_valid | subkey_valid | active | aes_busy
                     | first_valid | second_valid;

  qid_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Staging slots and job acceptance
  // ---------------------------------------------------------------------------

  logic [1:0]   slot_busy;
  logic         job_take;
  logic         free_slot;
  logic         verdict_fire;
  logic         tag_match;
  logic         staging_slot;

  assign free_slot = slot_busy[0];
  assign job_ready = ~rst & ~active & ~(slot_busy[0] & slot_busy[1]);
  assign job_take  = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (job_take & (free_slot == index[0])) begin
          slot_busy[index] <= 1'b1;
        end else if (verdict_fire & ~tag_match & (staging_slot == index[0])) begin
          slot_busy[index] <= 1'b0;
        end else if (plain_release & (plain_release_buffer == index[0])) begin
          slot_busy[index] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet descriptor and keys
  // ---------------------------------------------------------------------------

  logic [2:0]   slot;
  logic [5:0]   entry;
  logic [10:0]  pn_offset;
  logic [11:0]  packet_end;
  logic [11:0]  body_length;
  logic [31:0]  flow_tag;
  logic [32:0]  expected_pn;
  logic         fallback;
  logic [127:0] cipher_key;
  logic [127:0] hp_or_tag;
  logic [95:0]  nonce;

  logic [2:0]   item;
  logic [10:0]  position;
  logic [10:0]  remaining;
  logic         main_phase;
  logic         sample_taken;
  logic         j0_taken;
  logic         byte0_valid;
  logic [1:0]   byte0_low;
  logic [2:0]   decode_step;
  logic         header_valid;
  logic         nonce_valid;
  logic [3:0]   mask_first;
  logic [31:0]  mask_number;
  logic [31:0]  packet_number;
  logic [32:0]  number_work;
  logic         number_far;
  logic [1:0]   number_length;
  logic [10:0]  header_length;
  logic [10:0]  cipher_length;
  logic [7:0]   cipher_blocks;
  logic [7:0]   aes_block;
  logic [6:0]   cipher_word;
  logic         pointer;
  logic [1:0]   number_length_next;
  logic [10:0]  header_length_next;
  logic [10:0]  cipher_length_next;

  // ---------------------------------------------------------------------------
  // Read requests and prefetch buffer
  // ---------------------------------------------------------------------------

  logic [6:0]   read_word;
  logic [6:0]   read_last;
  logic         read_more;
  logic [1:0]   outstanding;
  logic [1:0]   fill;
  logic [127:0] prefetch [DEPTH];
  logic [6:0]   low_word;
  logic         read_take;
  logic         pop;
  logic         flush;
  logic [1:0]   fill_after_pop;

  assign read_valid   = active & read_more & ({1'b0, fill} + {1'b0, outstanding} < 3'(DEPTH));
  assign read_address = {slot, read_word};
  assign read_take    = read_valid & read_ready;

  assign fill_after_pop = fill - {1'b0, pop};

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      outstanding <= 2'd0;
      fill        <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, read_take} - {1'b0, read_data_valid};
      if (flush | job_take) begin
        fill <= 2'd0;
      end else begin
        fill <= fill_after_pop + {1'b0, read_data_valid};
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (read_data_valid & (fill_after_pop == 2'(index))) begin
        prefetch[index] <= read_data;
      end else if (pop & (index < DEPTH - 1)) begin
        prefetch[index] <= prefetch[(index + 1) % DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte window
  // ---------------------------------------------------------------------------

  logic [6:0]   target_word;
  logic [3:0]   shift;
  logic         full_block;
  logic         need_high;
  logic         last_piece;
  logic         window_ok;
  logic [247:0] window;
  logic [127:0] aligned;
  logic [15:0]  keep;
  logic [127:0] masked;

  assign target_word = position[10:4];
  assign shift       = position[3:0];
  assign full_block  = (remaining[10:4] != 7'd0);
  assign need_high   = full_block ? (shift != 4'd0) : ({1'b0, shift} + {1'b0, remaining[3:0]} > 5'd16);
  assign last_piece  = (remaining <= 11'd16);

  assign window_ok = (fill != 2'd0) & (low_word == target_word) & (~need_high | (fill >= 2'd2));
  assign pop       = (fill != 2'd0) & (low_word < target_word);

  assign window = {prefetch[1][119:0], prefetch[0]};

  // Byte rotation in four steps of 8, 4, 2 and 1 bytes
  logic [183:0] shifted_8;
  logic [151:0] shifted_4;
  logic [135:0] shifted_2;

  assign shifted_8 = shift[3] ? window[247:64] : window[183:0];
  assign shifted_4 = shift[2] ? shifted_8[183:32] : shifted_8[151:0];
  assign shifted_2 = shift[1] ? shifted_4[151:16] : shifted_4[135:0];
  assign aligned   = shift[0] ? shifted_2[135:8] : shifted_2[127:0];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      keep[index]          = full_block | (4'(index) < remaining[3:0]);
      masked[8*index +: 8] = aligned[8*index +: 8] & {8{keep[index]}};
    end
  end

  // Header correction: unmasked first byte and packet number for the AAD
  logic [127:0] correction;
  logic [3:0]   lane_offset;
  logic         in_first_word;
  logic         on_word;

  always_comb begin
    correction = 128'd0;
    for (int index = 0; index < 16; index++) begin
      lane_offset   = 4'(index) - pn_offset[3:0];
      in_first_word = (4'(index) >= pn_offset[3:0]);
      on_word       = in_first_word ? (target_word == pn_offset[10:4])
                                    : (target_word == pn_offset[10:4] + 7'd1);
      if (on_word & (lane_offset <= {2'd0, number_length})) begin
        correction[8*index +: 8] = mask_number[8*lane_offset[1:0] +: 8];
      end
    end
    if (target_word == 7'd0) begin
      correction[3:0] = mask_first;
    end
    if (item != ITEM_HEADER) begin
      correction = 128'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // AES engine
  // ---------------------------------------------------------------------------

  logic         aes_load;
  logic [2:0]   aes_load_tag;
  logic         aes_load_second;
  logic [127:0] aes_key;
  logic [127:0] aes_block_first;
  logic [127:0] aes_block_second;
  logic         aes_load_ready;
  logic         aes_near_boundary;
  logic         aes_first_done;
  logic [2:0]   aes_first_tag;
  logic         aes_second_done;
  logic [127:0] aes_result;

  logic [127:0] first_result;
  logic [2:0]   first_tag;
  logic [127:0] second_result;
  logic         second_is_key;
  logic         aes_key_hold_next;
  logic [1:0]   key_next;
  logic [1:0]   key_current;
  logic [1:0]   key_current_next;
  logic [1:0]   key_select;
  logic [1:0]   key_select_next;
  logic         second_valid_next;
  logic         second_is_key_next;
  logic         sample_taken_next;
  logic         want_subkey;
  logic         want_mask;
  logic         want_data;
  logic         stream_soon;
  logic         first_data;
  logic         second_data;
  logic [7:0]   counter_first;

  // A subkey waiting in the second result register goes first, and its
  // block of zeros takes the place of the next packet pair.
  assign want_subkey = second_valid & second_is_key;
  assign want_mask   = active & ~want_subkey & (item == ITEM_SAMPLE) & window_ok & ~sample_taken;
  assign first_data  = first_valid & (first_tag[1:0] == TAG_DATA);
  assign second_data = second_valid & ~second_is_key;

  // Data pairs run only when their results will be taken within a pair
  // time. Results held longer would block the subkey path.
  assign stream_soon = (item >= ITEM_CIPHER)
                     | ((item == ITEM_HEADER) & header_valid & (remaining <= 11'd48));
  assign want_data   = active & ~want_subkey & nonce_valid & (aes_block <= cipher_blocks)
                     & ((aes_block == 8'd0) | (stream_soon & ~first_data & ~second_data));

  assign key_next    = want_subkey ? KEY_SUBKEY : (sample_taken ? KEY_PACKET : KEY_HP);

  // The key multiplexer select is registered, one cycle ahead, because the
  // key feeds the S-boxes of the key expansion at the load edge.
  assign key_current_next = aes_load ? key_next : key_current;
  assign key_select_next  = aes_key_hold_next ? key_current_next
                          : ((second_valid_next & second_is_key_next) ? KEY_SUBKEY
                             : (sample_taken_next ? KEY_PACKET : KEY_HP));

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      key_select <= KEY_PACKET;
    end else begin
      key_select <= key_select_next;
    end
  end

  always_comb begin
    unique case (key_select)
      KEY_SUBKEY: aes_key = second_result;
      KEY_HP:     aes_key = hp_or_tag;
      default:    aes_key = cipher_key;
    endcase
  end

  assign aes_load        = aes_load_ready & (want_subkey | want_mask | want_data);

  // J0 goes alone while the AAD is long, so that no ciphertext result waits
  assign aes_load_second = ~want_subkey & ~want_mask & (aes_block < cipher_blocks) & stream_soon;
  assign aes_load_tag    = want_subkey ? {1'b0, TAG_SUBKEY}
                         : (want_mask ? {1'b0, TAG_MASK} : {aes_load_second, TAG_DATA});

  // Counter block i+1 for block i; block 0 is J0
  assign counter_first = aes_block + 8'd1;

  always_comb begin
    if (want_subkey) begin
      aes_block_first = 128'd0;
    end else if (~sample_taken) begin
      aes_block_first = aligned;
    end else begin
      aes_block_first = {counter_first, 24'd0, nonce};
    end
  end

  assign aes_block_second = {aes_block, 24'd0, nonce};

  qid_aes u_aes (
    .clk           (lane_clk),
    .rst           (rst),
    .load          (aes_load),
    .load_tag      (aes_load_tag),
    .load_second   (aes_load_second),
    .key           (aes_key),
    .block_first   (aes_block_first),
    .block_second  (aes_block_second),
    .load_ready    (aes_load_ready),
    .key_hold_next (aes_key_hold_next),
    .near_boundary (aes_near_boundary),
    .busy          (aes_busy),
    .first_free    (~first_valid),
    .second_free   (~second_valid),
    .first_done    (aes_first_done),
    .first_tag     (aes_first_tag),
    .second_done   (aes_second_done),
    .result        (aes_result)
  );

  always_ff @(posedge lane_clk) begin
    key_current <= key_current_next;
  end

  // ---------------------------------------------------------------------------
  // Cipher results
  // ---------------------------------------------------------------------------

  logic         subkey_take;
  logic         take_mask;
  logic         take_j0;
  logic         take_header;
  logic         take_cipher;
  logic         take_tag;
  logic         take_length;
  logic         stream_ready;
  logic [127:0] stream_key;
  logic         ghash_ready;
  logic         ghash_idle;
  logic [127:0] ghash_hash;

  assign subkey_ready = ~rst & ~second_valid & aes_near_boundary;
  assign subkey_take  = subkey_valid & subkey_ready;
  assign subkey_done  = first_valid & (first_tag[1:0] == TAG_SUBKEY);
  assign subkey_h     = first_result;

  assign take_mask    = first_valid & (first_tag[1:0] == TAG_MASK);
  assign stream_ready = pointer ? second_data : first_data;
  assign stream_key   = pointer ? second_result : first_result;
  assign take_j0      = stream_ready & ~j0_taken;

  assign take_header  = (item == ITEM_HEADER) & header_valid & window_ok & ghash_ready;
  assign take_cipher  = (item == ITEM_CIPHER) & window_ok & ghash_ready & stream_ready & j0_taken;
  assign take_tag     = (item == ITEM_TAG) & window_ok & j0_taken;
  assign take_length  = (item == ITEM_LENGTH) & ghash_ready;

  always_comb begin
    second_valid_next  = second_valid;
    second_is_key_next = second_is_key;
    if (rst) begin
      second_valid_next  = 1'b0;
      second_is_key_next = 1'b0;
    end else if (aes_second_done | subkey_take) begin
      second_valid_next  = 1'b1;
      second_is_key_next = subkey_take;
    end else if ((aes_load & want_subkey) | ((take_j0 | take_cipher) & pointer)) begin
      second_valid_next  = 1'b0;
    end
  end

  assign sample_taken_next = ~rst & ~job_take & (sample_taken | flush);

  always_ff @(posedge lane_clk) begin
    second_valid  <= second_valid_next;
    second_is_key <= second_is_key_next;
    sample_taken  <= sample_taken_next;
    if (rst) begin
      first_valid <= 1'b0;
    end else if (aes_first_done) begin
      first_valid <= 1'b1;
    end else if (subkey_done | take_mask | ((take_j0 | take_cipher) & ~pointer)) begin
      first_valid <= 1'b0;
    end
  end

  // The subkey stays in the register through phase 0 of its pair, which is
  // the last cycle the engine reads it.
  always_ff @(posedge lane_clk) begin
    if (aes_first_done) begin
      first_result <= aes_result;
      first_tag    <= aes_first_tag;
    end
    if (aes_second_done) begin
      second_result <= aes_result;
    end else if (subkey_take) begin
      second_result <= subkey_key;
    end
  end

  // ---------------------------------------------------------------------------
  // GHASH
  // ---------------------------------------------------------------------------

  logic         ghash_valid;
  logic [127:0] ghash_block;
  logic [127:0] length_block;

  // Bit lengths of the AAD and the ciphertext, 64 bits each, big-endian
  assign length_block = {cipher_length[4:0], 3'd0, 2'd0, cipher_length[10:5], 48'd0,
                         header_length[4:0], 3'd0, 2'd0, header_length[10:5], 48'd0};

  assign ghash_valid = take_header | take_cipher | take_length;
  assign ghash_block = (item == ITEM_LENGTH) ? length_block : (masked ^ correction);

  qid_ghash u_ghash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load_h      (job_take),
    .h           (job_h),
    .clear       (job_take),
    .block_valid (ghash_valid),
    .block       (ghash_block),
    .block_ready (ghash_ready),
    .idle        (ghash_idle),
    .hash        (ghash_hash)
  );

  // ---------------------------------------------------------------------------
  // Packet sequence
  // ---------------------------------------------------------------------------

  logic [10:0]  sample_position;
  logic [10:0]  tag_position;
  logic [31:0]  truncated;
  logic [32:0]  window_size;
  logic [31:0]  window_mask;
  logic [31:0]  distance;
  logic         far_above;

  assign sample_position = pn_offset + 11'd4;
  assign tag_position    = 11'(packet_end - 12'd16);
  assign flush           = want_mask & aes_load;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      active       <= 1'b0;
      item         <= ITEM_NUMBER;
      main_phase   <= 1'b0;
      j0_taken     <= 1'b0;
      byte0_valid  <= 1'b0;
      decode_step  <= 3'd0;
      header_valid <= 1'b0;
      nonce_valid  <= 1'b0;
      read_more    <= 1'b0;
      pointer      <= 1'b0;
      aes_block    <= 8'd0;
    end else if (job_take) begin
      active       <= 1'b1;
      item         <= ITEM_NUMBER;
      main_phase   <= 1'b0;
      j0_taken     <= 1'b0;
      byte0_valid  <= 1'b0;
      decode_step  <= 3'd0;
      header_valid <= 1'b0;
      nonce_valid  <= 1'b0;
      read_more    <= 1'b1;
      pointer      <= 1'b0;
      aes_block    <= 8'd0;
    end else if (active) begin
      // Reads
      if (flush) begin
        read_more <= 1'b1;
      end else if (read_take & (read_word == read_last)) begin
        read_more <= 1'b0;
      end

      // First byte, seen when word 0 reaches the window
      if (main_phase & ~byte0_valid & (fill != 2'd0) & (low_word == 7'd0)) begin
        byte0_valid <= 1'b1;
      end

      // Steps
      unique case (item)
        ITEM_NUMBER: begin
          if (window_ok) begin
            item <= ITEM_SAMPLE;
          end
        end
        ITEM_SAMPLE: begin
          if (flush) begin
            item         <= ITEM_HEADER;
            main_phase   <= 1'b1;
          end
        end
        ITEM_HEADER: begin
          if (take_header & last_piece) begin
            item <= (cipher_length == 11'd0) ? ITEM_TAG : ITEM_CIPHER;
          end
        end
        ITEM_CIPHER: begin
          if (take_cipher & last_piece) begin
            item <= ITEM_TAG;
          end
        end
        ITEM_TAG: begin
          if (take_tag) begin
            item <= ITEM_LENGTH;
          end
        end
        ITEM_LENGTH: begin
          if (take_length) begin
            item <= ITEM_CHECK;
          end
        end
        ITEM_CHECK: begin
          if (ghash_idle) begin
            item <= ITEM_VERDICT;
          end
        end
        default: begin
          if (verdict_fire) begin
            active <= 1'b0;
          end
        end
      endcase

      // Header-protection mask, then packet number decoding (RFC 9000, A.3)
      if (take_mask) begin
        decode_step <= 3'd1;
      end
      if ((decode_step == 3'd1) & byte0_valid) begin
        decode_step  <= 3'd2;
        header_valid <= 1'b1;
      end else if ((decode_step != 3'd0) & (decode_step != 3'd1)) begin
        decode_step <= (decode_step == 3'd5) ? 3'd0 : decode_step + 3'd1;
      end
      if (decode_step == 3'd5) begin
        nonce_valid <= 1'b1;
      end

      // Results in order: J0 first, then one per ciphertext block
      if (take_j0 | take_cipher) begin
        pointer <= ~pointer & first_tag[2];
      end
      if (j0_taken == 1'b0 && take_j0) begin
        j0_taken <= 1'b1;
      end
      if (aes_load & want_data) begin
        aes_block <= aes_block + (aes_load_second ? 8'd2 : 8'd1);
      end
    end
  end

  // Number arithmetic
  always_comb begin
    truncated   = 32'd0;
    window_size = 33'd0;
    window_mask = 32'd0;
    unique case (number_length)
      2'd0: begin
        truncated   = {24'd0, packet_number[7:0]};
        window_size = 33'h0_0000_0100;
        window_mask = 32'h0000_00ff;
      end
      2'd1: begin
        truncated   = {16'd0, packet_number[7:0], packet_number[15:8]};
        window_size = 33'h0_0001_0000;
        window_mask = 32'h0000_ffff;
      end
      2'd2: begin
        truncated   = {8'd0, packet_number[7:0], packet_number[15:8], packet_number[23:16]};
        window_size = 33'h0_0100_0000;
        window_mask = 32'h00ff_ffff;
      end
      default: begin
        truncated   = {packet_number[7:0], packet_number[15:8], packet_number[23:16],
                       packet_number[31:24]};
        window_size = 33'h1_0000_0000;
        window_mask = 32'hffff_ffff;
      end
    endcase
  end

  // Beyond half a window above the expected number, the candidate one window
  // lower is taken unless it would be negative.
  assign distance  = number_work[31:0] & window_mask;
  assign far_above = ((distance & window_size[32:1]) != 32'd0)
                   & ((distance & (window_mask >> 1)) != 32'd0);

  always_ff @(posedge lane_clk) begin
    if (job_take) begin
      slot        <= job_slot;
      entry       <= job_entry;
      pn_offset   <= job_pn_offset;
      packet_end  <= job_end;
      body_length <= job_end - 12'd16 - {1'b0, job_pn_offset};
      flow_tag    <= job_flow_tag;
      expected_pn <= job_pn_valid ? ({1'b0, job_largest_pn} + 33'd1) : 33'd0;
      fallback    <= job_fallback;
      cipher_key  <= job_key;
      hp_or_tag   <= job_hp;
      nonce       <= job_iv;
      staging_slot <= free_slot;
      read_word   <= job_pn_offset[10:4];
      read_last   <= 7'((job_pn_offset + 11'd19) >> 4);
      low_word    <= job_pn_offset[10:4];
      position    <= job_pn_offset;
      remaining   <= 11'd4;
      cipher_word <= 7'd0;
    end else begin
      if (read_take) begin
        read_word <= read_word + 7'd1;
      end

      if (flush) begin
        low_word <= 7'd0;
      end else if (pop) begin
        low_word <= low_word + 7'd1;
      end

      if (main_phase & ~byte0_valid & (fill != 2'd0) & (low_word == 7'd0)) begin
        byte0_low <= prefetch[0][1:0];
      end

      // Window position
      if (active & (item == ITEM_NUMBER) & window_ok) begin
        packet_number <= aligned[31:0];
        position      <= sample_position;
        remaining     <= 11'd16;
      end
      if (flush) begin
        read_word <= 7'd0;
        read_last <= 7'(11'(packet_end - 12'd1) >> 4);
        position  <= 11'd0;
      end
      if ((decode_step == 3'd1) & byte0_valid) begin
        remaining <= header_length_next;
      end
      if (take_header | take_cipher) begin
        if (last_piece) begin
          if ((item == ITEM_HEADER) & (cipher_length != 11'd0)) begin
            position  <= header_length;
            remaining <= cipher_length;
          end else begin
            position  <= tag_position;
            remaining <= 11'd16;
          end
        end else begin
          position  <= position + 11'd16;
          remaining <= remaining - 11'd16;
        end
      end
      if (take_cipher) begin
        cipher_word <= cipher_word + 7'd1;
      end

      // Mask, J0 and tag
      if (take_mask) begin
        mask_first    <= first_result[3:0];
        mask_number   <= first_result[39:8];
        packet_number <= packet_number ^ first_result[39:8];
      end
      if (take_j0) begin
        hp_or_tag <= stream_key;
      end
      if (take_tag) begin
        hp_or_tag <= hp_or_tag ^ aligned;
      end
      if (item == ITEM_CHECK) begin
        tag_match <= (ghash_hash == hp_or_tag);
      end

      // Packet number decoding
      unique case (decode_step)
        3'd1: begin
          number_length <= byte0_low ^ mask_first[1:0];
          header_length <= header_length_next;
          cipher_length <= cipher_length_next;
          cipher_blocks <= 8'((cipher_length_next + 11'd15) >> 4);
        end
        3'd2: begin
          number_work <= {1'b0, truncated - expected_pn[31:0]};
        end
        3'd3: begin
          number_work <= expected_pn + {1'b0, distance};
          number_far  <= far_above;
        end
        3'd4: begin
          if (number_far & (number_work >= window_size)) begin
            packet_number <= 32'(number_work - window_size);
          end else begin
            packet_number <= number_work[31:0];
          end
        end
        3'd5: begin
          nonce[95:64] <= nonce[95:64] ^ {packet_number[7:0], packet_number[15:8],
                                          packet_number[23:16], packet_number[31:24]};
        end
        default: begin
        end
      endcase
    end
  end

  assign number_length_next = byte0_low ^ mask_first[1:0];
  assign header_length_next = pn_offset + {9'd0, number_length_next} + 11'd1;
  assign cipher_length_next = 11'(body_length - {10'd0, number_length_next} - 12'd1);

  // ---------------------------------------------------------------------------
  // Verdict and plaintext offer
  // ---------------------------------------------------------------------------

  logic verdict_pass_reg;
  logic verdict_reg;

  assign verdict_fire = active & (item == ITEM_VERDICT) & (~tag_match | ~plain_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_reg <= 1'b0;
      plain_valid <= 1'b0;
    end else begin
      verdict_reg <= verdict_fire;
      if (verdict_fire & tag_match) begin
        plain_valid <= 1'b1;
      end else if (plain_ready) begin
        plain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_fire) begin
      verdict_pass_reg <= tag_match;
    end
    if (verdict_fire & tag_match) begin
      plain_buffer   <= staging_slot;
      plain_length   <= cipher_length;
      plain_entry    <= entry;
      plain_flow_tag <= flow_tag;
    end
  end

  assign verdict_valid    = verdict_reg;
  assign verdict_pass     = verdict_pass_reg;
  assign verdict_slot     = slot;
  assign verdict_entry    = entry;
  assign verdict_pn       = packet_number;
  assign verdict_fallback = fallback;
  assign event_tag_fail   = verdict_reg & ~verdict_pass_reg & ~fallback;

  // ---------------------------------------------------------------------------
  // Staging memory
  // ---------------------------------------------------------------------------

  logic         staging_write;
  logic [7:0]   staging_write_address;
  logic [127:0] staging_write_data;
  logic         staging_read;
  logic         staging_read_pending;
  logic [127:0] staging_macro_data;

  // Plaintext is written a cycle after it is taken. The write register cuts
  // the byte alignment off the macro inputs, and the read handshake with the
  // frame parser then depends on a flop alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_write <= 1'b0;
    end else begin
      staging_write <= take_cipher;
    end
  end

  // Loaded in every lane cycle, and used only after a take
  always_ff @(posedge lane_clk) begin
    staging_write_address <= {staging_slot, cipher_word};
    staging_write_data    <= masked ^ stream_key;
  end

  assign staging_read_ready = ~rst & ~staging_write;
  assign staging_read       = staging_read_valid & staging_read_ready;

  qid_sram_256x128 u_staging (
    .clk        (clk),
    .ce         (staging_write | staging_read),
    .we         (staging_write),
    .address    (staging_write ? staging_write_address : staging_read_address),
    .write_data (staging_write_data),
    .read_data  (staging_macro_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_read_pending    <= 1'b0;
      staging_read_data_valid <= 1'b0;
    end else begin
      staging_read_pending    <= staging_read;
      staging_read_data_valid <= staging_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_read_pending) begin
      staging_read_data <= staging_macro_data;
    end
  end

endmodule
