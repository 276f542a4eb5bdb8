// =============================================================================
// qid_sha256_tb.sv : unit testbench of the SHA-256 compression engine
// =============================================================================

`timescale 1ns/1ps

module qid_sha256_tb;

  localparam logic [255:0] SHA256_IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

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

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic [255:0] midstate = '0;
  logic [511:0] block = '0;
  logic         busy;
  logic         digest_valid;
  logic [1:0]   digest_word;
  logic [31:0]  digest_abcd;
  logic [31:0]  digest_efgh;
  logic         done;

  integer       failures = 0;
  integer       checked = 0;
  integer       cycle = 0;

  qid_sha256 dut (.*);

  always #0.4705 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Reference compression (FIPS 180-4, section 6.2.2)
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Driver and digest collection
  // ---------------------------------------------------------------------------

  logic [255:0] digest;
  logic [3:0]   words_seen;
  integer       start_cycle;
  integer       done_cycle;

  always @(posedge clk) begin
    if (digest_valid) begin
      digest[255 - 32 * digest_word -: 32] <= digest_abcd;
      digest[127 - 32 * digest_word -: 32] <= digest_efgh;
      words_seen <= words_seen + 4'd1;
    end
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // One compression checked against its expected digest. The next one starts
  // in the cycle after done, as the sequencer issues them.
  task automatic run(input logic [255:0] h, input logic [511:0] m,
                     input logic [255:0] expected, input string name);
    words_seen <= 4'd0;
    midstate   <= h;
    block      <= m;
    start      <= 1'b1;
    start_cycle = cycle;
    tick();
    start <= 1'b0;
    while (done !== 1'b1) begin
      // The block is taken with start and may change afterwards
      block <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      tick();
    end
    done_cycle = cycle;
    tick();
    checked = checked + 1;
    if (digest !== expected || words_seen !== 4'd4) begin
      $display("FAIL %s: digest %h, expected %h, %0d word pairs", name, digest, expected,
               words_seen);
      failures = failures + 1;
    end
    if (done_cycle - start_cycle != 130) begin
      $display("FAIL %s: done %0d cycles after start, expected 130", name,
               done_cycle - start_cycle);
      failures = failures + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // FIPS 180-4 examples: "abc" in one block, and the 448-bit message
  // "abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq" in two
  localparam logic [511:0] ABC_BLOCK = {"abc", 8'h80, 416'h0, 64'd24};
  localparam logic [255:0] ABC_DIGEST =
    256'hba7816bf_8f01cfea_414140de_5dae2223_b00361a3_96177a9c_b410ff61_f20015ad;

  localparam logic [511:0] TWO_BLOCK_FIRST =
    {"abcdbcdecdefdefgefghfghighijhijkijkljklmklmnlmnomnopnopq", 8'h80, 56'h0};
  localparam logic [511:0] TWO_BLOCK_SECOND = {448'h0, 64'd448};
  localparam logic [255:0] TWO_BLOCK_DIGEST =
    256'h248d6a61_d20638b8_e5c02693_0c3e6039_a33ce459_64ff2167_f6ecedd4_19db06c1;

  logic [255:0] random_state;
  logic [511:0] random_block;

  initial begin
    repeat (4) tick();
    rst <= 1'b0;
    tick();

    // Engine idle after reset
    if (busy !== 1'b0 || digest_valid !== 1'b0 || done !== 1'b0) begin
      $display("FAIL idle outputs after reset");
      failures = failures + 1;
    end

    // Reference model against the standard's examples first
    if (compress(SHA256_IV, ABC_BLOCK) !== ABC_DIGEST) begin
      $display("FAIL reference model on abc");
      failures = failures + 1;
    end

    run(SHA256_IV, ABC_BLOCK, ABC_DIGEST, "abc");
    run(SHA256_IV, TWO_BLOCK_FIRST, compress(SHA256_IV, TWO_BLOCK_FIRST), "two-block first");
    run(digest, TWO_BLOCK_SECOND, TWO_BLOCK_DIGEST, "two-block second");

    // Random midstates and blocks, back to back
    for (int i = 0; i < 24; i++) begin
      random_state = {$urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom};
      random_block = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom};
      run(random_state, random_block, compress(random_state, random_block), "random");
    end

    // Reset in the middle of a compression, then one at once after it
    midstate <= SHA256_IV;
    block    <= TWO_BLOCK_FIRST;
    start    <= 1'b1;
    tick();
    start <= 1'b0;
    repeat (70) tick();
    rst <= 1'b1;
    repeat (4) tick();
    rst <= 1'b0;
    if (busy !== 1'b0 || digest_valid !== 1'b0 || done !== 1'b0) begin
      $display("FAIL engine still busy after reset");
      failures = failures + 1;
    end
    run(SHA256_IV, ABC_BLOCK, ABC_DIGEST, "abc after reset");

    if (failures == 0) begin
      $display("PASS qid_sha256_tb: %0d compressions, 131 cycles each", checked);
    end else begin
      $display("FAIL qid_sha256_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL qid_sha256_tb: watchdog");
    $finish;
  end

endmodule
