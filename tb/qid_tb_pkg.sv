// =============================================================================
// qid_tb_pkg.sv : bench reference for QUIC Initial packets
// =============================================================================

// Included by the testbench as well, so that any file order compiles
`ifndef QID_TB_PKG_SV
`define QID_TB_PKG_SV

`timescale 1ns/1ps

package qid_tb_pkg;

  typedef logic [7:0] bytes_t [$];
  typedef int ints_t [$];

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so that a run repeats from its seed on any simulator
  class Generator;
    static longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

    static function void seed(input int value);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(unsigned'(value)) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    static function logic [31:0] next();
      longint unsigned x;
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state = x;
      return x[63:32] ^ x[31:0];
    endfunction
  endclass

  function automatic void random_seed(input int seed);
    Generator::seed(seed);
  endfunction

  function automatic logic [31:0] random32();
    return Generator::next();
  endfunction





  // ===========================================================================
  // Byte helpers
  // ===========================================================================

  // Blocks hold byte 0 in bits 127:120, as the standards write them
  function automatic logic [127:0] block_of(input bytes_t data, input int start);
    /* verilator no_inline_task */
    logic [127:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (start + i < data.size()) begin
        result[127 - 8 * i -: 8] = data[start + i];
      end
    end
    return result;
  endfunction

  function automatic void append(ref bytes_t target, input bytes_t source);
    /* verilator no_inline_task */
    foreach (source[i]) begin
      target.push_back(source[i]);
    end
  endfunction

  function automatic void append_word(ref bytes_t target, input logic [255:0] value, input int count);
    /* verilator no_inline_task */
    for (int i = count - 1; i >= 0; i--) begin
      target.push_back(value[8 * i +: 8]);
    end
  endfunction

  function automatic bytes_t bytes_of_string(input string text);
    /* verilator no_inline_task */
    bytes_t result;
    for (int i = 0; i < text.len(); i++) begin
      result.push_back(text[i]);
    end
    return result;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    /* verilator no_inline_task */
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // AES-128 (FIPS 197)
  // ===========================================================================

  // FIPS 197, figure 7
  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    logic [7:0] x;
    product = 0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ x;
      end
      x = x[7] ? ((x << 1) ^ 8'h1b) : (x << 1);
    end
    return product;
  endfunction

  function automatic logic [1407:0] aes_expand(input logic [127:0] key);
    /* verilator no_inline_task */
    logic [31:0] w [44];
    logic [1407:0] round_keys;
    logic [7:0] rcon;
    rcon = 8'h01;
    for (int i = 0; i < 4; i++) begin
      w[i] = key[127 - 32 * i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      logic [31:0] t;
      t = w[i - 1];
      if (i % 4 == 0) begin
        t = {SBOX[t[23:16]], SBOX[t[15:8]], SBOX[t[7:0]], SBOX[t[31:24]]};
        t[31:24] = t[31:24] ^ rcon;
        rcon = gf_multiply(rcon, 8'h02);
      end
      w[i] = w[i - 4] ^ t;
    end
    for (int r = 0; r < 11; r++) begin
      round_keys[128 * r +: 128] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    end
    return round_keys;
  endfunction

  function automatic logic [127:0] aes_encrypt_expanded(input logic [1407:0] round_keys,
                                                        input logic [127:0] plain);
    /* verilator no_inline_task */
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [127:0] state;
    state = plain ^ round_keys[127:0];
    for (int r = 1; r <= 10; r++) begin
      for (int j = 0; j < 16; j++) begin
        s[j] = SBOX[state[127 - 8 * j -: 8]];
      end
      // ShiftRows, byte j = row + 4 * column
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) begin
          t[row + 4 * c] = s[row + 4 * ((c + row) % 4)];
        end
      end
      if (r < 10) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0] a0;
          logic [7:0] a1;
          logic [7:0] a2;
          logic [7:0] a3;
          a0 = t[4 * c];
          a1 = t[4 * c + 1];
          a2 = t[4 * c + 2];
          a3 = t[4 * c + 3];
          t[4 * c]     = gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3;
          t[4 * c + 1] = a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3;
          t[4 * c + 2] = a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3);
          t[4 * c + 3] = gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2);
        end
      end
      for (int j = 0; j < 16; j++) begin
        state[127 - 8 * j -: 8] = t[j];
      end
      state = state ^ round_keys[128 * r +: 128];
    end
    return state;
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] plain);
    /* verilator no_inline_task */
    return aes_encrypt_expanded(aes_expand(key), plain);
  endfunction

  // ===========================================================================
  // AES-128-GCM (NIST SP 800-38D)
  // ===========================================================================

  function automatic logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
    /* verilator no_inline_task */
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i]) begin
        z = z ^ v;
      end
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'b0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] ghash_bytes(input logic [127:0] h, input logic [127:0] y,
                                               input bytes_t data);
    /* verilator no_inline_task */
    for (int i = 0; i < data.size(); i += 16) begin
      y = gf128_multiply(y ^ block_of(data, i), h);
    end
    return y;
  endfunction

  function automatic void gcm_encrypt(input logic [127:0] key, input logic [95:0] iv,
                                      input bytes_t aad, input bytes_t plain,
                                      output bytes_t cipher, output logic [127:0] tag);
    /* verilator no_inline_task */
    logic [1407:0] round_keys;
    logic [127:0] h;
    logic [127:0] y;
    round_keys = aes_expand(key);
    h = aes_encrypt_expanded(round_keys, '0);
    cipher = {};
    for (int i = 0; i < plain.size(); i += 16) begin
      logic [127:0] stream;
      stream = aes_encrypt_expanded(round_keys, {iv, 32'(i / 16 + 2)});
      for (int j = 0; j < 16 && i + j < plain.size(); j++) begin
        cipher.push_back(plain[i + j] ^ stream[127 - 8 * j -: 8]);
      end
    end
    y = ghash_bytes(h, '0, aad);
    y = ghash_bytes(h, y, cipher);
    y = gf128_multiply(y ^ {64'(aad.size()) * 8, 64'(cipher.size()) * 8}, h);
    tag = y ^ aes_encrypt_expanded(round_keys, {iv, 32'd1});
  endfunction

  // ===========================================================================
  // SHA-256 and HMAC (FIPS 180-4, RFC 2104)
  // ===========================================================================

  localparam logic [31:0] SHA256_K [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  localparam logic [255:0] SHA256_IV =
    256'h6a09e667_bb67ae85_3c6ef372_a54ff53a_510e527f_9b05688c_1f83d9ab_5be0cd19;

  function automatic logic [31:0] rotr(input logic [31:0] x, input int n);
    /* verilator no_inline_task */
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [255:0] sha256_compress(input logic [255:0] state, input bytes_t data,
                                                   input int start);
    /* verilator no_inline_task */
    logic [31:0] w [64];
    logic [31:0] a, b, c, d, e, f, g, h;
    for (int i = 0; i < 16; i++) begin
      w[i] = {data[start + 4 * i], data[start + 4 * i + 1], data[start + 4 * i + 2], data[start + 4 * i + 3]};
    end
    for (int i = 16; i < 64; i++) begin
      logic [31:0] s0;
      logic [31:0] s1;
      s0 = rotr(w[i - 15], 7) ^ rotr(w[i - 15], 18) ^ (w[i - 15] >> 3);
      s1 = rotr(w[i - 2], 17) ^ rotr(w[i - 2], 19) ^ (w[i - 2] >> 10);
      w[i] = w[i - 16] + s0 + w[i - 7] + s1;
    end
    {a, b, c, d, e, f, g, h} = state;
    for (int i = 0; i < 64; i++) begin
      logic [31:0] t1;
      logic [31:0] t2;
      t1 = h + (rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25)) + ((e & f) ^ (~e & g)) + SHA256_K[i] + w[i];
      t2 = (rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22)) + ((a & b) ^ (a & c) ^ (b & c));
      h = g;
      g = f;
      f = e;
      e = d + t1;
      d = c;
      c = b;
      b = a;
      a = t1 + t2;
    end
    return {state[255:224] + a, state[223:192] + b, state[191:160] + c, state[159:128] + d,
            state[127:96] + e, state[95:64] + f, state[63:32] + g, state[31:0] + h};
  endfunction

  function automatic bytes_t sha256(input bytes_t message);
    /* verilator no_inline_task */
    bytes_t padded;
    logic [255:0] state;
    bytes_t digest;
    padded = message;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) begin
      padded.push_back(8'h00);
    end
    append_word(padded, 256'(64'(message.size()) * 8), 8);
    state = SHA256_IV;
    for (int i = 0; i < padded.size(); i += 64) begin
      state = sha256_compress(state, padded, i);
    end
    append_word(digest, state, 32);
    return digest;
  endfunction

  function automatic bytes_t hmac_sha256(input bytes_t key, input bytes_t message);
    /* verilator no_inline_task */
    bytes_t inner;
    bytes_t outer;
    bytes_t block_key;
    block_key = key;
    if (block_key.size() > 64) begin
      block_key = sha256(key);
    end
    while (block_key.size() < 64) begin
      block_key.push_back(8'h00);
    end
    foreach (block_key[i]) begin
      inner.push_back(block_key[i] ^ 8'h36);
      outer.push_back(block_key[i] ^ 8'h5c);
    end
    append(inner, message);
    append(outer, sha256(inner));
    return sha256(outer);
  endfunction

  // ===========================================================================
  // HKDF and QUIC version 1 Initial keys (RFC 5869, RFC 8446, RFC 9001)
  // ===========================================================================

  localparam logic [159:0] INITIAL_SALT_V1 = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;

  // Lengths up to one hash output only
  function automatic bytes_t hkdf_expand_label(input bytes_t secret, input string label,
                                               input int length);
    /* verilator no_inline_task */
    bytes_t info;
    bytes_t output_bytes;
    info.push_back(8'(length >> 8));
    info.push_back(8'(length));
    info.push_back(8'(6 + label.len()));
    append(info, bytes_of_string({"tls13 ", label}));
    info.push_back(8'h00);
    info.push_back(8'h01);
    output_bytes = hmac_sha256(secret, info);
    while (output_bytes.size() > length) begin
      void'(output_bytes.pop_back());
    end
    return output_bytes;
  endfunction

  function automatic logic [127:0] word128(input bytes_t data);
    /* verilator no_inline_task */
    return block_of(data, 0);
  endfunction

  function automatic void initial_keys(input bytes_t dcid, output logic [127:0] key,
                                       output logic [95:0] iv, output logic [127:0] hp);
    /* verilator no_inline_task */
    bytes_t salt;
    bytes_t initial_secret;
    bytes_t client_secret;
    logic [127:0] iv_block;
    append_word(salt, 256'(INITIAL_SALT_V1), 20);
    initial_secret = hmac_sha256(salt, dcid);
    client_secret = hkdf_expand_label(initial_secret, "client in", 32);
    key = word128(hkdf_expand_label(client_secret, "quic key", 16));
    iv_block = word128(hkdf_expand_label(client_secret, "quic iv", 12));
    iv = iv_block[127:32];
    hp = word128(hkdf_expand_label(client_secret, "quic hp", 16));
  endfunction

  // ===========================================================================
  // Connection table hashes (block specification, section 2.2)
  // ===========================================================================

  function automatic logic [11:0] dcid_fold(input bytes_t dcid);
    /* verilator no_inline_task */
    logic [11:0] t;
    t = 12'(dcid.size());
    foreach (dcid[i]) begin
      t = t ^ (12'(dcid[i]) << ((3 * i) % 5));
    end
    return t;
  endfunction

  function automatic logic [5:0] dcid_h0(input bytes_t dcid);
    /* verilator no_inline_task */
    logic [11:0] t;
    t = dcid_fold(dcid);
    return t[5:0] ^ t[11:6];
  endfunction

  function automatic logic [5:0] dcid_h1(input bytes_t dcid);
    /* verilator no_inline_task */
    logic [11:0] t;
    t = dcid_fold(dcid);
    return t[5:0] ^ t[11:6] ^ (t[11:6] | 6'd1);
  endfunction

  function automatic logic [5:0] flow_index(input logic [31:0] tag);
    /* verilator no_inline_task */
    return tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ tag[29:24] ^ 6'(tag[31:30]);
  endfunction

  // ===========================================================================
  // Frames (RFC 9000, sections 16 and 19)
  // ===========================================================================

  // Variable-length integer in 1, 2, 4 or 8 bytes
  function automatic bytes_t varint(input longint unsigned value, input int size);
    /* verilator no_inline_task */
    bytes_t result;
    logic [63:0] coded;
    int prefix;
    if (size <= 1) begin
      size = 1;
      prefix = 0;
    end else if (size == 2) begin
      prefix = 1;
    end else if (size <= 4) begin
      size = 4;
      prefix = 2;
    end else begin
      size = 8;
      prefix = 3;
    end
    coded = value;
    coded[8 * size - 1 -: 2] = 2'(prefix);
    for (int i = size - 1; i >= 0; i--) begin
      result.push_back(coded[8 * i +: 8]);
    end
    return result;
  endfunction

  function automatic int varint_min_size(input longint unsigned value);
    /* verilator no_inline_task */
    if (value < 64) return 1;
    if (value < 16384) return 2;
    if (value < 1073741824) return 4;
    return 8;
  endfunction






  // ===========================================================================
  // Connections and packets (RFC 9000 section 17.2.2, RFC 9001 section 5)
  // ===========================================================================

  class Connection;
    int           number;
    bytes_t       dcid;
    logic [31:0]  tag;
    logic [127:0] key;
    logic [95:0]  iv;
    logic [127:0] hp;
    bytes_t       hello;
    int           next_pn;

    function new(input int number_in, input bytes_t dcid_in, input logic [31:0] tag_in);
      number = number_in;
      dcid = dcid_in;
      tag = tag_in;
      next_pn = 0;
      initial_keys(dcid, key, iv, hp);
    endfunction
  endclass

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [31:0]  user;
    logic         last;
    logic         first;
    logic [31:0]  id;
  } beat_t;

  class Packet;
    int          id;
    bytes_t      data;
    logic [31:0] tag;
    int          payload_bytes;
  endclass

  // Header layout choices of one packet
  class HeaderShape;
    int scid_length   = 0;
    int token_length  = 0;
    int length_size   = 2;
    int pn_length     = 2;
    int trailing      = 0;
    logic [7:0]  first_byte = 8'hc0;
    logic [31:0] version    = 32'h0000_0001;
    int dcid_length_override = -1;
    int length_adjust = 0;

    function void randomize_shape(input bit rich);
      pn_length = random_range(1, 4);
      if (rich) begin
        scid_length = chance(50) ? random_range(0, 20) : 0;
        token_length = chance(20) ? random_range(1, 24) : 0;
        length_size = chance(25) ? (chance(50) ? 4 : 8) : 2;
        trailing = chance(15) ? random_range(1, 40) : 0;
      end
    endfunction
  endclass

  // Bytes of the header and the payload before the tag, for a payload size
  function automatic int header_size(input HeaderShape shape, input int dcid_length);
    /* verilator no_inline_task */
    return 1 + 4 + 1 + dcid_length + 1 + shape.scid_length
         + varint_min_size(shape.token_length) + shape.token_length
         + shape.length_size + shape.pn_length;
  endfunction


  // Builders that draw random numbers, kept as class methods so that they
  // are compiled once rather than inlined at every call
  class Build;

    // Uniform in lo .. hi
    static function int random_range(input int lo, input int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(random32() % 32'(hi - lo + 1));
    endfunction


    // True with probability percent / 100
    static function bit chance(input int percent);
      return random_range(0, 99) < percent;
    endfunction


    static function bytes_t random_bytes(input int count);
      bytes_t result;
      for (int i = 0; i < count; i++) begin
        result.push_back(random32() & 8'hff);
      end
      return result;
    endfunction


    static function void shuffle_ints(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_range(0, i);
        swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction


    // Random encoding size, at least the minimum
    static function bytes_t varint_any(input longint unsigned value);
      int size;
      size = varint_min_size(value);
      if (size < 4 && chance(25)) begin
        size = (size == 1) ? 2 : 4;
      end
      return varint(value, size);
    endfunction


    static function bytes_t crypto_frame(input bytes_t hello, input int offset, input int length);
      bytes_t frame;
      frame.push_back(8'h06);
      append(frame, varint_any(offset));
      append(frame, varint_any(length));
      for (int i = 0; i < length; i++) begin
        frame.push_back(hello[offset + i]);
      end
      return frame;
    endfunction


    static function bytes_t ack_frame();
      bytes_t frame;
      int ranges;
      bit ecn;
      ecn = chance(30);
      ranges = random_range(0, 2);
      frame.push_back(ecn ? 8'h03 : 8'h02);
      append(frame, varint_any(random_range(0, 5000)));
      append(frame, varint_any(random_range(0, 300)));
      append(frame, varint_any(ranges));
      append(frame, varint_any(random_range(0, 20)));
      for (int i = 0; i < ranges; i++) begin
        append(frame, varint_any(random_range(0, 20)));
        append(frame, varint_any(random_range(0, 20)));
      end
      if (ecn) begin
        for (int i = 0; i < 3; i++) begin
          append(frame, varint_any(random_range(0, 100000)));
        end
      end
      return frame;
    endfunction


    static function bytes_t close_frame();
      bytes_t frame;
      int reason;
      bit application;
      application = chance(50);
      reason = random_range(0, 12);
      frame.push_back(application ? 8'h1d : 8'h1c);
      append(frame, varint_any(random_range(0, 400)));
      if (!application) begin
        append(frame, varint_any(random_range(0, 30)));
      end
      append(frame, varint_any(reason));
      append(frame, random_bytes(reason));
      return frame;
    endfunction


    // TLS handshake message: type 1, 24-bit length, body
    static function bytes_t make_hello(input int total);
      bytes_t hello;
      hello.push_back(8'h01);
      hello.push_back(8'((total - 4) >> 16));
      hello.push_back(8'((total - 4) >> 8));
      hello.push_back(8'(total - 4));
      append(hello, random_bytes(total - 4));
      return hello;
    endfunction


    // Build, encrypt and protect one client Initial
    static function Packet seal(input logic [127:0] key, input logic [95:0] iv,
                                   input logic [127:0] hp, input bytes_t dcid,
                                   input logic [31:0] tag, input bytes_t payload,
                                   input int pn, input HeaderShape shape, input bit forge);
      Packet packet;
      bytes_t header;
      bytes_t cipher;
      logic [127:0] auth_tag;
      logic [127:0] mask;
      logic [31:0] pn_word;
      int pn_offset;
      int length;
      packet = new();
      length = shape.pn_length + payload.size() + 16 + shape.length_adjust;
      header.push_back(shape.first_byte | 8'(shape.pn_length - 1));
      append_word(header, 256'(shape.version), 4);
      header.push_back(shape.dcid_length_override >= 0 ? 8'(shape.dcid_length_override) : 8'(dcid.size()));
      append(header, dcid);
      header.push_back(8'(shape.scid_length));
      append(header, random_bytes(shape.scid_length));
      append(header, varint(shape.token_length, varint_min_size(shape.token_length)));
      append(header, random_bytes(shape.token_length));
      append(header, varint(length, shape.length_size));
      pn_offset = header.size();
      pn_word = pn;
      for (int i = shape.pn_length - 1; i >= 0; i--) begin
        header.push_back(pn_word[8 * i +: 8]);
      end
      gcm_encrypt(key, iv ^ 96'(pn), header, payload, cipher, auth_tag);
      packet.data = header;
      append(packet.data, cipher);
      for (int i = 0; i < 16; i++) begin
        packet.data.push_back(auth_tag[127 - 8 * i -: 8]);
      end
      if (forge) begin
        packet.data[packet.data.size() - 1] = packet.data[packet.data.size() - 1] ^ 8'h5a;
      end

      // Header protection, sample at packet number offset plus 4
      mask = aes_encrypt(hp, block_of(packet.data, pn_offset + 4));
      packet.data[0] = packet.data[0] ^ (mask[127:120] & 8'h0f);
      for (int i = 0; i < shape.pn_length; i++) begin
        packet.data[pn_offset + i] = packet.data[pn_offset + i] ^ mask[119 - 8 * i -: 8];
      end
      append(packet.data, random_bytes(shape.trailing));
      packet.tag = tag;
      packet.payload_bytes = payload.size();
      return packet;
    endfunction

    static function ints_t span(input int offset, input int length);
      /* verilator no_inline_task */
      ints_t result;
      result.push_back(offset);
      result.push_back(length);
      return result;
    endfunction


    // Largest number of disjoint ranges while the frames land in order
    static function int most_ranges(input int pieces[$], input int held);
      /* verilator no_inline_task */
      int first [$];
      int last [$];
      int most;
      most = held;
      for (int p = 0; p < pieces.size(); p += 2) begin
        int low;
        int high;
        int kept_first [$];
        int kept_last [$];
        low = pieces[p];
        high = pieces[p] + pieces[p + 1] - 1;
        foreach (first[i]) begin
          if (last[i] + 1 < low || first[i] > high + 1) begin
            kept_first.push_back(first[i]);
            kept_last.push_back(last[i]);
          end else begin
            low = (first[i] < low) ? first[i] : low;
            high = (last[i] > high) ? last[i] : high;
          end
        end
        kept_first.push_back(low);
        kept_last.push_back(high);
        first = kept_first;
        last = kept_last;
        if (first.size() + held > most) begin
          most = first.size() + held;
        end
      end
      return most;
    endfunction


    // Cut bytes low .. high - 1 into frames as offset, length pairs
    static function void cut(ref int pieces[$], input int low, input int high, input int frames);
      int edges [$];
      edges.push_back(low);
      for (int i = 1; i < frames; i++) begin
        edges.push_back(random_range(low + 1, high - 1));
      end
      edges.push_back(high);
      edges.sort();
      for (int i = 0; i + 1 < edges.size(); i++) begin
        if (edges[i + 1] > edges[i]) begin
          pieces.push_back(edges[i]);
          pieces.push_back(edges[i + 1] - edges[i]);
        end
      end
    endfunction


    static function void shuffle_pieces(ref int pieces[$]);
      int order [$];
      int shuffled [$];
      for (int i = 0; i < pieces.size() / 2; i++) begin
        order.push_back(i);
      end
      shuffle_ints(order);
      foreach (order[i]) begin
        shuffled.push_back(pieces[2 * order[i]]);
        shuffled.push_back(pieces[2 * order[i] + 1]);
      end
      pieces = shuffled;
    endfunction


    // Payload of CRYPTO frames in the order given, with other frames if rich
    static function bytes_t payload_of_pieces(input Connection connection, input int pieces[$],
                                                 input bit rich);
      bytes_t payload;
      if (rich && chance(40)) begin
        append(payload, ack_frame());
      end
      if (rich && chance(30)) begin
        payload.push_back(8'h01);
      end
      for (int p = 0; p < pieces.size(); p += 2) begin
        if (rich && chance(20)) begin
          append(payload, random_bytes(0));
          for (int i = random_range(1, 20); i > 0; i--) begin
            payload.push_back(8'h00);
          end
        end
        append(payload, crypto_frame(connection.hello, pieces[p], pieces[p + 1]));
        if (rich && chance(10)) begin
          payload.push_back(8'h01);
        end
      end
      if (rich && chance(10)) begin
        append(payload, close_frame());
      end
      return payload;
    endfunction


    // Seal a payload for a connection, padded to the target wire size
    static function Packet seal_for(input Connection connection, input bytes_t payload,
                                       input int target, input HeaderShape shape,
                                       input bit forge = 1'b0);
      /* verilator no_inline_task */
      int size;
      size = header_size(shape, connection.dcid.size()) + payload.size() + 16;
      while (payload.size() < 24 || size < target) begin
        payload.push_back(8'h00);
        size++;
      end
      return seal(connection.key, connection.iv, connection.hp, connection.dcid, connection.tag,
                  payload, connection.next_pn++, shape, forge);
    endfunction


    static function Packet packet_of(input Connection connection, input int pieces[$],
                                        input bit rich, input int target = 0);
      HeaderShape shape;
      bytes_t payload;
      shape = new();
      shape.randomize_shape(rich);
      payload = payload_of_pieces(connection, pieces, rich);
      if (rich && target == 0 && chance(30)) begin
        target = random_range(200, 1250);
      end
      if (target > 2048 - shape.trailing) begin
        target = 2048 - shape.trailing;
      end
      return seal_for(connection, payload, target, shape);
    endfunction


    // Packet with no CRYPTO frame
    static function Packet keepalive_of(input Connection connection, input int target);
      /* verilator no_inline_task */
      HeaderShape shape;
      bytes_t payload;
      shape = new();
      payload.push_back(8'h01);
      return seal_for(connection, payload, target, shape);
    endfunction


    static function Packet whole_hello(input Connection connection, input int frames,
                                          input bit rich, input int target = 0);
      int pieces [$];
      cut(pieces, 0, connection.hello.size(), frames);
      if (rich) begin
        shuffle_pieces(pieces);
        if (most_ranges(pieces, 0) > 4) begin
          pieces.delete();
          cut(pieces, 0, connection.hello.size(), frames);
        end
      end
      return packet_of(connection, pieces, rich, target);
    endfunction
  endclass

  function automatic ints_t span(input int offset, input int length);
    return Build::span(offset, length);
  endfunction

  function automatic int most_ranges(input int pieces[$], input int held);
    return Build::most_ranges(pieces, held);
  endfunction

  function automatic void cut(ref int pieces[$], input int low, input int high, input int frames);
    Build::cut(pieces, low, high, frames);
  endfunction

  function automatic void shuffle_pieces(ref int pieces[$]);
    Build::shuffle_pieces(pieces);
  endfunction

  function automatic bytes_t payload_of_pieces(input Connection connection, input int pieces[$],
                                               input bit rich);
    return Build::payload_of_pieces(connection, pieces, rich);
  endfunction

  function automatic Packet seal_for(input Connection connection, input bytes_t payload,
                                     input int target, input HeaderShape shape,
                                     input bit forge = 1'b0);
    return Build::seal_for(connection, payload, target, shape, forge);
  endfunction

  function automatic Packet packet_of(input Connection connection, input int pieces[$],
                                      input bit rich, input int target = 0);
    return Build::packet_of(connection, pieces, rich, target);
  endfunction

  function automatic Packet keepalive_of(input Connection connection, input int target);
    return Build::keepalive_of(connection, target);
  endfunction

  function automatic Packet whole_hello(input Connection connection, input int frames,
                                        input bit rich, input int target = 0);
    return Build::whole_hello(connection, frames, rich, target);
  endfunction

  function automatic int random_range(input int lo, input int hi);
    return Build::random_range(lo, hi);
  endfunction

  function automatic bit chance(input int percent);
    return Build::chance(percent);
  endfunction

  function automatic bytes_t random_bytes(input int count);
    return Build::random_bytes(count);
  endfunction

  function automatic void shuffle_ints(ref int items[$]);
    Build::shuffle_ints(items);
  endfunction

  function automatic bytes_t varint_any(input longint unsigned value);
    return Build::varint_any(value);
  endfunction

  function automatic bytes_t crypto_frame(input bytes_t hello, input int offset, input int length);
    return Build::crypto_frame(hello, offset, length);
  endfunction

  function automatic bytes_t ack_frame();
    return Build::ack_frame();
  endfunction

  function automatic bytes_t close_frame();
    return Build::close_frame();
  endfunction

  function automatic bytes_t make_hello(input int total);
    return Build::make_hello(total);
  endfunction

  function automatic Packet seal(input logic [127:0] key, input logic [95:0] iv,
                                 input logic [127:0] hp, input bytes_t dcid,
                                 input logic [31:0] tag, input bytes_t payload,
                                 input int pn, input HeaderShape shape, input bit forge);
    return Build::seal(key, iv, hp, dcid, tag, payload, pn, shape, forge);
  endfunction

  // Stream beats of a packet, byte 0 in tdata[7:0]
  function automatic void beats_into(input Packet packet, ref beat_t beats [$]);
    /* verilator no_inline_task */
    beat_t beat;
    for (int i = 0; i < packet.data.size(); i += 16) begin
      beat.data = '0;
      beat.keep = '0;
      for (int j = 0; j < 16 && i + j < packet.data.size(); j++) begin
        beat.data[8 * j +: 8] = packet.data[i + j];
        beat.keep[j] = 1'b1;
      end
      beat.user = packet.tag;
      beat.first = (i == 0);
      beat.last = (i + 16 >= packet.data.size());
      beat.id = packet.id;
      beats.push_back(beat);
    end
  endfunction

endpackage

`endif
