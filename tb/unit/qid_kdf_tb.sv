// =============================================================================
// qid_kdf_tb.sv : unit testbench of the Initial key derivation
// =============================================================================

`timescale 1ns/1ps

module qid_kdf_tb;

  typedef byte unsigned bytes_t[$];

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         derive_valid = 1'b0;
  logic         derive_ready;
  logic [5:0]   derive_entry = '0;
  logic [159:0] derive_dcid = '0;
  logic [4:0]   derive_dcid_length = '0;
  logic         keyjob_valid;
  logic         keyjob_ready = 1'b1;
  logic [5:0]   keyjob_entry;
  logic [127:0] keyjob_key;
  logic [95:0]  keyjob_iv;
  logic [127:0] keyjob_hp;

  integer       failures = 0;
  integer       cycle = 0;

  qid_kdf dut (.*);

  always #0.4705 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // ---------------------------------------------------------------------------
  // Reference model: SHA-256 (FIPS 180-4), HMAC, HKDF (RFC 5869) and
  // Expand-Label (RFC 8446, section 7.1)
  // ---------------------------------------------------------------------------

  localparam logic [31:0] K [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5,
    32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3,
    32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc,
    32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7,
    32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13,
    32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3,
    32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5,
    32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208,
    32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  function automatic logic [31:0] ror(input logic [31:0] x, input int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [255:0] compress(input logic [255:0] h, input logic [511:0] m);
    logic [31:0] w [64];
    logic [31:0] v [8];
    logic [31:0] t1;
    logic [31:0] t2;
    for (int t = 0; t < 16; t++) begin
      w[t] = m[511 - 32 * t -: 32];
    end
    for (int t = 16; t < 64; t++) begin
      w[t] = (ror(w[t-2], 17) ^ ror(w[t-2], 19) ^ (w[t-2] >> 10)) + w[t-7]
           + (ror(w[t-15], 7) ^ ror(w[t-15], 18) ^ (w[t-15] >> 3)) + w[t-16];
    end
    for (int i = 0; i < 8; i++) begin
      v[i] = h[255 - 32 * i -: 32];
    end
    for (int t = 0; t < 64; t++) begin
      t1 = v[7] + (ror(v[4], 6) ^ ror(v[4], 11) ^ ror(v[4], 25))
         + ((v[4] & v[5]) ^ (~v[4] & v[6])) + K[t] + w[t];
      t2 = (ror(v[0], 2) ^ ror(v[0], 13) ^ ror(v[0], 22))
         + ((v[0] & v[1]) ^ (v[0] & v[2]) ^ (v[1] & v[2]));
      v[7] = v[6];
      v[6] = v[5];
      v[5] = v[4];
      v[4] = v[3] + t1;
      v[3] = v[2];
      v[2] = v[1];
      v[1] = v[0];
      v[0] = t1 + t2;
    end
    for (int i = 0; i < 8; i++) begin
      compress[255 - 32 * i -: 32] = h[255 - 32 * i -: 32] + v[i];
    end
  endfunction

  function automatic bytes_t sha256(input bytes_t message);
    bytes_t       padded;
    logic [255:0] h;
    logic [511:0] m;
    longint       bits;
    h = {32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
         32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19};
    bits   = 64'(message.size()) * 8;
    padded = message;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56) begin
      padded.push_back(8'h00);
    end
    for (int i = 7; i >= 0; i--) begin
      padded.push_back(8'(bits >> (8 * i)));
    end
    for (int blk = 0; blk < padded.size() / 64; blk++) begin
      for (int i = 0; i < 64; i++) begin
        m[511 - 8 * i -: 8] = padded[64 * blk + i];
      end
      h = compress(h, m);
    end
    sha256 = {};
    for (int i = 0; i < 32; i++) begin
      sha256.push_back(h[255 - 8 * i -: 8]);
    end
  endfunction

  function automatic bytes_t hmac(input bytes_t key, input bytes_t message);
    bytes_t inner;
    bytes_t outer;
    for (int i = 0; i < 64; i++) begin
      inner.push_back((i < key.size() ? key[i] : 8'h00) ^ 8'h36);
      outer.push_back((i < key.size() ? key[i] : 8'h00) ^ 8'h5c);
    end
    inner = {inner, message};
    outer = {outer, sha256(inner)};
    return sha256(outer);
  endfunction

  function automatic bytes_t expand_label(input bytes_t secret, input string label,
                                          input int length);
    bytes_t info;
    bytes_t result;
    string  full;
    full = {"tls13 ", label};
    info.push_back(8'(length >> 8));
    info.push_back(8'(length));
    info.push_back(8'(full.len()));
    for (int i = 0; i < full.len(); i++) begin
      info.push_back(full[i]);
    end
    info.push_back(8'h00);
    info.push_back(8'h01);
    result = hmac(secret, info);
    return result[0:length-1];
  endfunction

  // RFC 9001, section 5.2
  localparam logic [159:0] INITIAL_SALT = 160'h38762cf7f55934b34d179ae6a4c80cadccbb7f0a;

  typedef struct {
    logic [255:0] initial_secret;
    logic [255:0] client_secret;
    logic [127:0] key;
    logic [95:0]  iv;
    logic [127:0] hp;
  } keys_t;

  // Figures with byte 0 in the top bits, as printed in the RFCs
  function automatic logic [255:0] pack(input bytes_t data);
    pack = '0;
    for (int i = 0; i < data.size(); i++) begin
      pack[8 * (data.size() - 1 - i) +: 8] = data[i];
    end
  endfunction

  function automatic keys_t derive(input bytes_t dcid);
    bytes_t salt;
    bytes_t initial_secret;
    bytes_t client_secret;
    for (int i = 0; i < 20; i++) begin
      salt.push_back(INITIAL_SALT[159 - 8 * i -: 8]);
    end
    initial_secret        = hmac(salt, dcid);
    client_secret         = expand_label(initial_secret, "client in", 32);
    derive.initial_secret = pack(initial_secret);
    derive.client_secret  = pack(client_secret);
    derive.key            = 128'(pack(expand_label(client_secret, "quic key", 16)));
    derive.iv             = 96'(pack(expand_label(client_secret, "quic iv", 12)));
    derive.hp             = 128'(pack(expand_label(client_secret, "quic hp", 16)));
  endfunction

  // Interface figures carry byte 0 in bits 7:0
  function automatic logic [127:0] swap128(input logic [127:0] x);
    for (int i = 0; i < 16; i++) begin
      swap128[8 * i +: 8] = x[127 - 8 * i -: 8];
    end
  endfunction

  function automatic logic [95:0] swap96(input logic [95:0] x);
    for (int i = 0; i < 12; i++) begin
      swap96[8 * i +: 8] = x[95 - 8 * i -: 8];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  keys_t      expected_queue [$];
  logic [5:0] entry_queue [$];
  integer     request_cycle_queue [$];
  integer     derived = 0;
  integer     latency_max = 0;
  integer     latency_min = 1 << 30;
  logic       keyjob_valid_last = 1'b0;
  logic       ready_stalled = 1'b0;

  always @(posedge clk) begin
    keyjob_valid_last <= keyjob_valid & ~keyjob_ready;
  end

  // Latency from the request transfer to keyjob_valid, on unstalled runs
  always @(posedge clk) begin
    if (!rst && keyjob_valid && !keyjob_valid_last && request_cycle_queue.size() > 0) begin
      if (!ready_stalled) begin
        if (cycle - request_cycle_queue[0] > latency_max) begin
          latency_max = cycle - request_cycle_queue[0];
        end
        if (cycle - request_cycle_queue[0] < latency_min) begin
          latency_min = cycle - request_cycle_queue[0];
        end
      end
      void'(request_cycle_queue.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!rst && derive_valid && derive_ready) begin
      request_cycle_queue.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    keys_t      expected;
    logic [5:0] entry;
    if (!rst && keyjob_valid && keyjob_ready) begin
      if (expected_queue.size() == 0) begin
        $display("FAIL key set for entry %0d with no request", keyjob_entry);
        failures = failures + 1;
      end else begin
        expected = expected_queue.pop_front();
        entry    = entry_queue.pop_front();
        if (keyjob_entry !== entry || keyjob_key !== swap128(expected.key)
            || keyjob_iv !== swap96(expected.iv) || keyjob_hp !== swap128(expected.hp)) begin
          $display("FAIL entry %0d: key %h iv %h hp %h, expected entry %0d key %h iv %h hp %h",
                   keyjob_entry, keyjob_key, keyjob_iv, keyjob_hp, entry,
                   swap128(expected.key), swap96(expected.iv), swap128(expected.hp));
          failures = failures + 1;
        end
        derived = derived + 1;
      end
    end
  end

  // Key set must hold while dispatch stalls it
  logic [357:0] held;
  always @(posedge clk) begin
    if (!rst && keyjob_valid_last
        && {keyjob_entry, keyjob_key, keyjob_iv, keyjob_hp} !== held) begin
      $display("FAIL key set changed while stalled");
      failures = failures + 1;
    end
    held <= {keyjob_entry, keyjob_key, keyjob_iv, keyjob_hp};
  end

  // Dispatch taking key sets at random
  logic random_ready = 1'b0;
  always @(posedge clk) begin
    if (random_ready) begin
      keyjob_ready <= ($urandom_range(0, 3) == 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  task automatic request(input logic [5:0] entry, input bytes_t dcid);
    keys_t expected;
    expected = derive(dcid);
    derive_entry       <= entry;
    derive_dcid_length <= 5'(dcid.size());
    derive_dcid        <= {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < dcid.size(); i++) begin
      derive_dcid[8 * i +: 8] <= dcid[i];
    end
    derive_valid <= 1'b1;
    #0.1;
    while (derive_ready !== 1'b1) begin
      tick();
    end
    expected_queue.push_back(expected);
    entry_queue.push_back(entry);
    // The transfer happens on this edge
    tick();
    derive_valid <= 1'b0;
    derive_dcid  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_idle();
    integer limit;
    limit = 0;
    while ((expected_queue.size() != 0 || derive_ready !== 1'b1) && limit < 20000) begin
      tick();
      limit = limit + 1;
    end
  endtask

  function automatic bytes_t random_dcid(input int length);
    random_dcid = {};
    for (int i = 0; i < length; i++) begin
      random_dcid.push_back(8'($urandom));
    end
  endfunction

  function automatic bytes_t hex_bytes(input logic [159:0] value, input int length);
    hex_bytes = {};
    for (int i = 0; i < length; i++) begin
      hex_bytes.push_back(value[8 * (length - 1 - i) +: 8]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // RFC 9001, appendix A.1
  localparam logic [255:0] RFC_INITIAL_SECRET =
    256'h7db5df06e7a69e432496adedb00851923595221596ae2ae9fb8115c1e9ed0a44;
  localparam logic [255:0] RFC_CLIENT_SECRET =
    256'hc00cf151ca5be075ed0ebfb5c80323c42d6b7db67881289af4008f1f6c357aea;
  localparam logic [127:0] RFC_KEY = 128'h1f369613dd76d5467730efcbe3b1a22d;
  localparam logic [95:0]  RFC_IV  = 96'hfa044b2f42a3fd3b46fb255c;
  localparam logic [127:0] RFC_HP  = 128'h9f50449e04a0e810283a1e9933adedd2;

  // Computed with Python hashlib and hmac: HKDF-Extract with the version 1
  // salt, then Expand-Label for the client secret and each key
  localparam logic [127:0] EMPTY_KEY = 128'h77946e94d6f58bf7e8140b50b1ad28d2;
  localparam logic [95:0]  EMPTY_IV  = 96'h1533d930a17b66f492940f71;
  localparam logic [127:0] EMPTY_HP  = 128'hf5d64bf060bebe4e086d31f48efe3610;
  localparam logic [127:0] ONE_KEY   = 128'h60ff1d027ed978fb7f2a74b116817af8;
  localparam logic [95:0]  ONE_IV    = 96'hc9c29129f28e5f340519dc8a;
  localparam logic [127:0] ONE_HP    = 128'h71f281e7e768645eb36915288c08378f;
  localparam logic [159:0] LONG_DCID = 160'hc3e1905b2d7a4f6e81094c5d3b2a1f0e9d8c7b6a;
  localparam logic [127:0] LONG_KEY  = 128'h8e0e8dcde536dec60cfaddc5fc683c5c;
  localparam logic [95:0]  LONG_IV   = 96'h8cb28a3b72683c48900b4216;
  localparam logic [127:0] LONG_HP   = 128'h97db636bb92253dd918b02aeca6d017a;

  keys_t  model;
  bytes_t dcid;

  task automatic check_model(input string name, input keys_t got, input logic [127:0] key,
                             input logic [95:0] iv, input logic [127:0] hp);
    if (got.key !== key || got.iv !== iv || got.hp !== hp) begin
      $display("FAIL reference model on %s", name);
      failures = failures + 1;
    end
  endtask

  // Secrets seen in the message register as each key's pad blocks start
  logic [255:0] seen_initial_secret;
  logic [255:0] seen_client_secret;
  always @(posedge clk) begin
    if (dut.start && dut.steps[2]) begin
      seen_initial_secret <= dut.message;
    end
    if (dut.start && dut.steps[6]) begin
      seen_client_secret <= dut.message;
    end
  end

  initial begin
    // Requests are refused in reset
    repeat (2) tick();
    derive_valid <= 1'b1;
    repeat (3) begin
      tick();
      if (derive_ready !== 1'b0 || keyjob_valid !== 1'b0) begin
        $display("FAIL handshake active in reset");
        failures = failures + 1;
      end
    end
    derive_valid <= 1'b0;
    rst <= 1'b0;
    tick();

    // Reference model against the RFC and the hashlib figures
    dcid  = hex_bytes(160'h8394c8f03e515708, 8);
    model = derive(dcid);
    if (model.initial_secret !== RFC_INITIAL_SECRET || model.client_secret !== RFC_CLIENT_SECRET) begin
      $display("FAIL reference model secrets on RFC 9001 appendix A.1");
      failures = failures + 1;
    end
    check_model("RFC 9001 appendix A.1", model, RFC_KEY, RFC_IV, RFC_HP);
    check_model("empty DCID", derive(random_dcid(0)), EMPTY_KEY, EMPTY_IV, EMPTY_HP);
    check_model("one-byte DCID", derive(hex_bytes(160'ha7, 1)), ONE_KEY, ONE_IV, ONE_HP);
    check_model("20-byte DCID", derive(hex_bytes(LONG_DCID, 20)), LONG_KEY, LONG_IV, LONG_HP);

    // RFC 9001, appendix A.1, with the intermediate secrets
    request(6'd17, dcid);
    wait_idle();
    if (seen_initial_secret !== RFC_INITIAL_SECRET) begin
      $display("FAIL initial secret %h", seen_initial_secret);
      failures = failures + 1;
    end
    if (seen_client_secret !== RFC_CLIENT_SECRET) begin
      $display("FAIL client initial secret %h", seen_client_secret);
      failures = failures + 1;
    end

    // DCID lengths 0, 1 and 20 against the typed-in figures, back to back
    request(6'd0, random_dcid(0));
    request(6'd63, hex_bytes(160'ha7, 1));
    request(6'd42, hex_bytes(LONG_DCID, 20));
    wait_idle();

    // Every length, checked against the reference model
    for (int length = 0; length <= 20; length++) begin
      request(6'($urandom), random_dcid(length));
    end
    wait_idle();

    // Dispatch stalls the key set: the next derivation runs up to its key
    // step and waits there
    ready_stalled = 1'b1;
    keyjob_ready <= 1'b0;
    request(6'd5, random_dcid(8));
    request(6'd6, random_dcid(20));
    repeat (5000) tick();
    if (!dut.steps[9] || dut.start !== 1'b0 || !dut.queued) begin
      $display("FAIL second derivation not held before its key step");
      failures = failures + 1;
    end
    keyjob_ready <= 1'b1;
    wait_idle();

    // Random stalls on the key set
    random_ready = 1'b1;
    for (int i = 0; i < 6; i++) begin
      request(6'($urandom), random_dcid($urandom_range(0, 20)));
    end
    wait_idle();
    random_ready = 1'b0;
    keyjob_ready <= 1'b1;
    ready_stalled = 1'b0;

    // Reset in the middle of a derivation drops it, and a request in the
    // first cycle after reset is served
    request(6'd9, random_dcid(12));
    repeat (900) tick();
    rst <= 1'b1;
    repeat (4) tick();
    expected_queue.delete();
    entry_queue.delete();
    request_cycle_queue.delete();
    rst <= 1'b0;
    #0.01;
    if (keyjob_valid !== 1'b0 || derive_ready !== 1'b1) begin
      $display("FAIL state after reset");
      failures = failures + 1;
    end
    request(6'd10, random_dcid(4));
    wait_idle();

    // Reset while a key set waits for dispatch
    keyjob_ready <= 1'b0;
    request(6'd11, random_dcid(3));
    while (keyjob_valid !== 1'b1) begin
      tick();
    end
    rst <= 1'b1;
    tick();
    expected_queue.delete();
    entry_queue.delete();
    request_cycle_queue.delete();
    keyjob_ready <= 1'b1;
    repeat (3) tick();
    rst <= 1'b0;
    repeat (3) tick();
    if (keyjob_valid !== 1'b0) begin
      $display("FAIL key set survives reset");
      failures = failures + 1;
    end
    request(6'd12, random_dcid(20));
    wait_idle();

    if (expected_queue.size() != 0) begin
      $display("FAIL %0d derivations never finished", expected_queue.size());
      failures = failures + 1;
    end
    $display("derivations %0d, cycles from request to keys %0d to %0d", derived, latency_min,
             latency_max);
    if (latency_max > 1850) begin
      $display("FAIL derivation takes %0d cycles", latency_max);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS qid_kdf_tb");
    end else begin
      $display("FAIL qid_kdf_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL qid_kdf_tb: watchdog");
    $finish;
  end

endmodule
