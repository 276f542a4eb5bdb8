// =============================================================================
// qid_kdf.sv : QUIC v1 Initial key derivation sequencer
// =============================================================================

module qid_kdf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Derivation requests
  input  logic         derive_valid,
  output logic         derive_ready,
  input  logic [5:0]   derive_entry,
  input  logic [159:0] derive_dcid,
  input  logic [4:0]   derive_dcid_length,

  // Derived keys
  output logic         keyjob_valid,
  input  logic         keyjob_ready,
  output logic [5:0]   keyjob_entry,
  output logic [127:0] keyjob_key,
  output logic [95:0]  keyjob_iv,
  output logic [127:0] keyjob_hp
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [255:0] SHA256_IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  // Midstates of the version 1 salt's HMAC pad blocks, each the SHA-256
  // compression from SHA256_IV of the salt zero-filled to 64 bytes XOR 0x36
  // (inner) or 0x5c (outer). Computed with a Python SHA-256 compression
  // function and checked by finishing HMAC(salt, DCID) from them against
  // Python hashlib and hmac.
  localparam logic [255:0] SALT_IPAD_MIDSTATE = {
    32'h2d5eed97, 32'h70d71abf, 32'h4c9b8799, 32'hc4eb86b0,
    32'he9b16e41, 32'hd04322f6, 32'hf73a0cb2, 32'h9e23a203
  };
  localparam logic [255:0] SALT_OPAD_MIDSTATE = {
    32'h0d3d813d, 32'hcffa6f1f, 32'h7dbcb03e, 32'h923042dc,
    32'hd15a45f6, 32'h55ab0325, 32'hf3c23aab, 32'h37426939
  };

  localparam logic [255:0] IPAD = {32{8'h36}};
  localparam logic [255:0] OPAD = {32{8'h5c}};

  // Expand-Label message blocks: HkdfLabel (length, "tls13 " label, empty
  // context), the counter byte 0x01, then SHA-256 padding after the 64-byte
  // key block (RFC 8446, section 7.1 and RFC 5869, section 2.3).
  localparam logic [511:0] LABEL_CLIENT_IN = {
    16'h0020, 8'd15, "tls13 client in", 8'h00, 8'h01, 8'h80,
    280'h0, 64'd672
  };
  localparam logic [511:0] LABEL_QUIC_KEY = {
    16'h0010, 8'd14, "tls13 quic key", 8'h00, 8'h01, 8'h80,
    288'h0, 64'd664
  };
  localparam logic [511:0] LABEL_QUIC_IV = {
    16'h000c, 8'd13, "tls13 quic iv", 8'h00, 8'h01, 8'h80,
    296'h0, 64'd656
  };
  localparam logic [511:0] LABEL_QUIC_HP = {
    16'h0010, 8'd13, "tls13 quic hp", 8'h00, 8'h01, 8'h80,
    296'h0, 64'd656
  };

  // Outer message: the 32-byte inner hash after the 64-byte key block
  localparam logic [255:0] OUTER_PADDING = {32'h80000000, 160'h0, 64'd768};

  // Steps, one compression each, as bits of the one-hot step register
  localparam int STEP_EXTRACT_INNER = 0;
  localparam int STEP_EXTRACT_OUTER = 1;
  localparam int STEP_INITIAL_IPAD  = 2;
  localparam int STEP_INITIAL_OPAD  = 3;
  localparam int STEP_CLIENT_INNER  = 4;
  localparam int STEP_CLIENT_OUTER  = 5;
  localparam int STEP_CLIENT_IPAD   = 6;
  localparam int STEP_CLIENT_OPAD   = 7;
  localparam int STEP_KEY_INNER     = 8;
  localparam int STEP_KEY_OUTER     = 9;
  localparam int STEP_IV_INNER      = 10;
  localparam int STEP_IV_OUTER      = 11;
  localparam int STEP_HP_INNER      = 12;
  localparam int STEP_HP_OUTER      = 13;
  localparam int STEPS              = 14;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic             running;
  logic             queued;
  logic [STEPS-1:0] steps;
  logic [5:0]       entry;
  logic [4:0]       dcid_length;
  logic             derive_fire;
  logic             start;
  logic             engine_busy;
  logic             engine_done;

  assign derive_ready = ~running & ~rst;
  assign derive_fire  = derive_valid & derive_ready;

  // The key step rewrites the output registers, so it waits for dispatch to
  // take the previous key set.
  assign start = queued & (~steps[STEP_KEY_OUTER] | ~keyjob_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      queued       <= 1'b0;
      steps        <= '0;
      keyjob_valid <= 1'b0;
    end else begin
      if (keyjob_valid & keyjob_ready) begin
        keyjob_valid <= 1'b0;
      end

      if (derive_fire) begin
        running <= 1'b1;
        queued  <= 1'b1;
        steps   <= STEPS'(1);
      end else if (start) begin
        queued <= 1'b0;
      end else if (engine_done) begin
        if (steps[STEP_HP_OUTER]) begin
          running      <= 1'b0;
          keyjob_valid <= 1'b1;
        end else begin
          queued <= 1'b1;
        end
        steps <= steps << 1;
      end
    end
  end

  // Ingress drops longer connection IDs, and one Extract block holds 20 bytes
  always_ff @(posedge clk) begin
    if (derive_fire) begin
      assert (derive_dcid_length <= 5'd20);
    end
  end

  always_ff @(posedge clk) begin
    if (derive_fire) begin
      entry       <= derive_entry;
      dcid_length <= derive_dcid_length;
    end
    if (engine_done & steps[STEP_HP_OUTER]) begin
      keyjob_entry <= entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Secret registers
  // ---------------------------------------------------------------------------

  // Digest words arrive two a cycle, words 3 and 7 first, and are shifted in at
  // the top of each half, so word 0 ends in bits 255:224. Each register has its
  // own clock gate in place of a hold multiplexer.
  logic         digest_valid;
  logic [1:0]   digest_word;
  logic [31:0]  digest_abcd;
  logic [31:0]  digest_efgh;

  logic [255:0] message;       // DCID block head, then inner hashes and secrets
  logic [255:0] inner_state;   // midstate of the present key's inner pad
  logic [255:0] outer_state;   // midstate of the present key's outer pad
  logic [351:0] results;       // HP key, IV, key, each word 0 first

  logic message_to_digest;
  logic inner_to_digest;
  logic outer_to_digest;
  logic results_to_digest;

  assign message_to_digest = steps[STEP_EXTRACT_INNER] | steps[STEP_EXTRACT_OUTER]
                           | steps[STEP_CLIENT_INNER]  | steps[STEP_CLIENT_OUTER]
                           | steps[STEP_KEY_INNER]     | steps[STEP_IV_INNER]
                           | steps[STEP_HP_INNER];
  assign inner_to_digest   = steps[STEP_INITIAL_IPAD] | steps[STEP_CLIENT_IPAD];
  assign outer_to_digest   = steps[STEP_INITIAL_OPAD] | steps[STEP_CLIENT_OPAD];

  // Word 3 of the IV hash is not part of the 12-byte IV
  assign results_to_digest = steps[STEP_KEY_OUTER] | steps[STEP_HP_OUTER]
                           | (steps[STEP_IV_OUTER] & (digest_word != 2'd3));

  logic message_enable;
  logic inner_enable;
  logic outer_enable;
  logic results_enable;
  logic message_clk;
  logic inner_clk;
  logic outer_clk;
  logic results_clk;

  assign message_enable = derive_fire | (digest_valid & message_to_digest) | rst;
  assign inner_enable   = (digest_valid & inner_to_digest) | rst;
  assign outer_enable   = (digest_valid & outer_to_digest) | rst;
  assign results_enable = (digest_valid & results_to_digest) | rst;

  qid_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_enable),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  qid_clock_gate u_inner_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (inner_clk)
  );

  qid_clock_gate u_outer_gate (
    .clk         (clk),
    .enable      (outer_enable),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  qid_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_enable),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  // DCID block head: bytes 0 to 20 of the Extract message, DCID then 0x80
  logic [255:0] dcid_head;

  always_comb begin
    dcid_head = '0;
    for (int i = 0; i < 21; i++) begin
      if (i < 20 && 5'(i) < derive_dcid_length) begin
        dcid_head[255 - 8 * i -: 8] = derive_dcid[8 * i +: 8];
      end else if (5'(i) == derive_dcid_length) begin
        dcid_head[255 - 8 * i -: 8] = 8'h80;
      end
    end
  end

  always_ff @(posedge message_clk) begin
    if (derive_fire) begin
      message <= dcid_head;
    end else begin
      message <= {digest_abcd, message[255:160], digest_efgh, message[127:32]};
    end
  end

  always_ff @(posedge inner_clk) begin
    inner_state <= {digest_abcd, inner_state[255:160], digest_efgh, inner_state[127:32]};
  end

  always_ff @(posedge outer_clk) begin
    outer_state <= {digest_abcd, outer_state[255:160], digest_efgh, outer_state[127:32]};
  end

  always_ff @(posedge results_clk) begin
    results <= {digest_abcd, results[351:32]};
  end

  // ---------------------------------------------------------------------------
  // Midstate and message block for the step
  // ---------------------------------------------------------------------------

  logic         use_salt_ipad;
  logic         use_salt_opad;
  logic         use_sha256_iv;
  logic         use_inner_state;
  logic         use_outer_state;
  logic [255:0] midstate;

  assign use_salt_ipad   = steps[STEP_EXTRACT_INNER];
  assign use_salt_opad   = steps[STEP_EXTRACT_OUTER];
  assign use_sha256_iv   = steps[STEP_INITIAL_IPAD] | steps[STEP_INITIAL_OPAD]
                         | steps[STEP_CLIENT_IPAD]  | steps[STEP_CLIENT_OPAD];
  assign use_inner_state = steps[STEP_CLIENT_INNER] | steps[STEP_KEY_INNER]
                         | steps[STEP_IV_INNER]     | steps[STEP_HP_INNER];
  assign use_outer_state = steps[STEP_CLIENT_OUTER] | steps[STEP_KEY_OUTER]
                         | steps[STEP_IV_OUTER]     | steps[STEP_HP_OUTER];

  assign midstate = ({256{use_salt_ipad}}   & SALT_IPAD_MIDSTATE)
                  | ({256{use_salt_opad}}   & SALT_OPAD_MIDSTATE)
                  | ({256{use_sha256_iv}}   & SHA256_IV)
                  | ({256{use_inner_state}} & inner_state)
                  | ({256{use_outer_state}} & outer_state);

  // Extract message length is 64 + n bytes, at most 84, so one block
  logic         block_dcid;
  logic         block_ipad;
  logic         block_opad;
  logic         block_outer;
  logic [511:0] block;

  assign block_dcid  = steps[STEP_EXTRACT_INNER];
  assign block_ipad  = steps[STEP_INITIAL_IPAD] | steps[STEP_CLIENT_IPAD];
  assign block_opad  = steps[STEP_INITIAL_OPAD] | steps[STEP_CLIENT_OPAD];
  assign block_outer = steps[STEP_EXTRACT_OUTER] | steps[STEP_CLIENT_OUTER]
                     | steps[STEP_KEY_OUTER]     | steps[STEP_IV_OUTER]
                     | steps[STEP_HP_OUTER];

  assign block = ({512{block_dcid}}               & {message, 224'h0, 22'h0, 2'b10,
                                                     dcid_length, 3'b000})
               | ({512{block_ipad}}               & {message ^ IPAD, IPAD})
               | ({512{block_opad}}               & {message ^ OPAD, OPAD})
               | ({512{block_outer}}              & {message, OUTER_PADDING})
               | ({512{steps[STEP_CLIENT_INNER]}} & LABEL_CLIENT_IN)
               | ({512{steps[STEP_KEY_INNER]}}    & LABEL_QUIC_KEY)
               | ({512{steps[STEP_IV_INNER]}}     & LABEL_QUIC_IV)
               | ({512{steps[STEP_HP_INNER]}}     & LABEL_QUIC_HP);

  // ---------------------------------------------------------------------------
  // SHA-256 engine
  // ---------------------------------------------------------------------------

  logic engine_enable;
  logic engine_clk;

  assign engine_enable = start | engine_busy | rst;

  qid_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  qid_sha256 u_sha256 (
    .clk          (engine_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .midstate     (midstate),
    .block        (block),
    .busy         (engine_busy),
    .digest_valid (digest_valid),
    .digest_word  (digest_word),
    .digest_abcd  (digest_abcd),
    .digest_efgh  (digest_efgh),
    .done         (engine_done)
  );

  // ---------------------------------------------------------------------------
  // Key set, byte 0 in bits 7:0
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keyjob_key[8 * i +: 8] = results[127 - 8 * i -: 8];
      keyjob_hp[8 * i +: 8]  = results[351 - 8 * i -: 8];
    end
    for (int i = 0; i < 12; i++) begin
      keyjob_iv[8 * i +: 8] = results[223 - 8 * i -: 8];
    end
  end

endmodule
