// =============================================================================
// qid_sha256.sv : SHA-256 compression, one round per two cycles
// =============================================================================

module qid_sha256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Compression request
  input  logic         start,
  input  logic [255:0] midstate,      // H0 in bits 255:224, held until done
  input  logic [511:0] block,         // W0 in bits 511:480, taken with start
  output logic         busy,

  // Digest, two words a cycle
  output logic         digest_valid,
  output logic [1:0]   digest_word,   // 3, 2, 1, 0 in turn
  output logic [31:0]  digest_abcd,   // word digest_word
  output logic [31:0]  digest_efgh,   // word digest_word + 4
  output logic         done
);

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

  // ---------------------------------------------------------------------------
  // Round control
  // ---------------------------------------------------------------------------

  logic       rounds;
  logic       phase;
  logic [5:0] round;
  logic       finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounds <= 1'b0;
      phase  <= 1'b0;
      round  <= 6'd0;
      finish <= 1'b0;
    end else begin
      finish <= rounds & phase & (round == 6'd63);
      if (start) begin
        rounds <= 1'b1;
        phase  <= 1'b0;
        round  <= 6'd0;
      end else if (rounds) begin
        phase <= ~phase;
        if (phase) begin
          round <= round + 6'd1;
          if (round == 6'd63) begin
            rounds <= 1'b0;
          end
        end
      end
    end
  end

  // The digest leaves through a register, so done follows finish by a cycle
  logic digest_load;
  logic done_late;

  assign busy = rounds | finish | done_late;
  assign done = done_late;

  // State and message window change at the end of stage two only, so they sit
  // behind a gate of their own rather than a hold multiplexer on every flop.
  logic round_enable;
  logic round_clk;

  assign round_enable = start | (rounds & phase) | rst;

  qid_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // ---------------------------------------------------------------------------
  // Carry-save helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y,
                                          input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  // Bit 31 of the inputs gives a carry out of the word, which mod 2^32 drops
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y,
                                            input logic [31:0] z);
    return {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Working state
  // ---------------------------------------------------------------------------

  // h is never stored: it only enters the look-ahead sum, taken from g
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;
  logic [31:0] window [16];

  // Stage one results in carry-save form, or the midstate add's operands
  logic [31:0] a_sum;
  logic [31:0] a_carry;
  logic [31:0] e_sum;
  logic [31:0] e_carry;

  // h + K + W of the next round in carry-save form
  logic [31:0] ahead_sum;
  logic [31:0] ahead_carry;

  // Next schedule word in carry-save form
  logic [31:0] schedule_sum;
  logic [31:0] schedule_carry;

  // ---------------------------------------------------------------------------
  // Stage one: Sigma, Ch and Maj into carry-save sums
  // ---------------------------------------------------------------------------

  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;

  assign big_sigma0 = {a[1:0], a[31:2]} ^ {a[12:0], a[31:13]} ^ {a[21:0], a[31:22]};
  assign big_sigma1 = {e[5:0], e[31:6]} ^ {e[10:0], e[31:11]} ^ {e[24:0], e[31:25]};
  assign choose     = (e & f) | (~e & g);
  assign majority   = (a & b) | (a & c) | (b & c);

  // T1 = h + K + W + Sigma1 + Ch, a = T1 + Sigma0 + Maj, e = T1 + d
  logic [31:0] ahead_choose_sum;
  logic [31:0] ahead_choose_carry;
  logic [31:0] sigma_majority_sum;
  logic [31:0] sigma_majority_carry;
  logic [31:0] a_partial_sum;
  logic [31:0] a_partial_carry;
  logic [31:0] t1_sum;
  logic [31:0] t1_carry;

  assign ahead_choose_sum     = csa_sum(ahead_sum, ahead_carry, choose);
  assign ahead_choose_carry   = csa_carry(ahead_sum, ahead_carry, choose);
  assign sigma_majority_sum   = csa_sum(big_sigma0, majority, big_sigma1);
  assign sigma_majority_carry = csa_carry(big_sigma0, majority, big_sigma1);

  assign a_partial_sum   = csa_sum(ahead_choose_sum, ahead_choose_carry, sigma_majority_sum);
  assign a_partial_carry = csa_carry(ahead_choose_sum, ahead_choose_carry, sigma_majority_sum);
  assign t1_sum          = csa_sum(ahead_choose_sum, ahead_choose_carry, big_sigma1);
  assign t1_carry        = csa_carry(ahead_choose_sum, ahead_choose_carry, big_sigma1);

  // In stage two the same registers take a midstate word and the new a or e,
  // so that the stage-two adders form the digest in the following cycle.
  logic [31:0] a_next;
  logic [31:0] e_next;
  logic [31:0] midstate_abcd;
  logic [31:0] midstate_efgh;

  always_ff @(posedge clk) begin
    if (phase) begin
      a_sum   <= midstate_abcd;
      a_carry <= a_next;
      e_sum   <= midstate_efgh;
      e_carry <= e_next;
    end else begin
      a_sum   <= csa_sum(a_partial_sum, a_partial_carry, sigma_majority_carry);
      a_carry <= csa_carry(a_partial_sum, a_partial_carry, sigma_majority_carry);
      e_sum   <= csa_sum(t1_sum, t1_carry, d);
      e_carry <= csa_carry(t1_sum, t1_carry, d);
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead: h + K + W for the next round
  // ---------------------------------------------------------------------------

  // During round t the window holds W[t] to W[t+15], so W[t+1] is word 1 and
  // the next round's h is the present g. The load uses H7, K[0] and W[0].
  logic [31:0] ahead_state;
  logic [31:0] ahead_constant;
  logic [31:0] ahead_word;

  assign ahead_state    = start ? midstate[31:0]    : g;
  assign ahead_constant = start ? K[0]              : K[round + 6'd1];
  assign ahead_word     = start ? block[511:480]    : window[1];

  always_ff @(posedge clk) begin
    ahead_sum   <= csa_sum(ahead_state, ahead_constant, ahead_word);
    ahead_carry <= csa_carry(ahead_state, ahead_constant, ahead_word);
  end

  // ---------------------------------------------------------------------------
  // Message schedule
  // ---------------------------------------------------------------------------

  // W[t+16] = sigma1(W[t+14]) + W[t+9] + sigma0(W[t+1]) + W[t]
  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [31:0] schedule_partial_sum;
  logic [31:0] schedule_partial_carry;

  assign small_sigma0 = {window[1][6:0], window[1][31:7]}
                      ^ {window[1][17:0], window[1][31:18]}
                      ^ {3'b000, window[1][31:3]};
  assign small_sigma1 = {window[14][16:0], window[14][31:17]}
                      ^ {window[14][18:0], window[14][31:19]}
                      ^ {10'b0, window[14][31:10]};

  assign schedule_partial_sum   = csa_sum(window[0], window[9], small_sigma0);
  assign schedule_partial_carry = csa_carry(window[0], window[9], small_sigma0);

  always_ff @(posedge clk) begin
    schedule_sum   <= csa_sum(schedule_partial_sum, schedule_partial_carry, small_sigma1);
    schedule_carry <= csa_carry(schedule_partial_sum, schedule_partial_carry, small_sigma1);
  end

  // ---------------------------------------------------------------------------
  // Stage two: complete a and e, shift the state and the window
  // ---------------------------------------------------------------------------

  assign a_next = a_sum + a_carry;
  assign e_next = e_sum + e_carry;

  always_ff @(posedge round_clk) begin
    if (start) begin
      a <= midstate[255:224];
      b <= midstate[223:192];
      c <= midstate[191:160];
      d <= midstate[159:128];
      e <= midstate[127:96];
      f <= midstate[95:64];
      g <= midstate[63:32];
      for (int i = 0; i < 16; i++) begin
        window[i] <= block[511 - 32 * i -: 32];
      end
    end else begin
      a <= a_next;
      b <= a;
      c <= b;
      d <= c;
      e <= e_next;
      f <= e;
      g <= f;
      for (int i = 0; i < 15; i++) begin
        window[i] <= window[i + 1];
      end
      window[15] <= schedule_sum + schedule_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Midstate add
  // ---------------------------------------------------------------------------

  // Final words 3 and 7 are a and e after round 60, and so on down to words 0
  // and 4 after round 63. Each pair is added by the stage-two adders while they
  // are free, in the first cycle of rounds 61 to 63 and in the cycle after the
  // last round.
  logic [1:0] midstate_word;

  assign midstate_word = ~round[1:0];

  always_comb begin
    case (midstate_word)
      2'd3:    midstate_abcd = midstate[159:128];
      2'd2:    midstate_abcd = midstate[191:160];
      2'd1:    midstate_abcd = midstate[223:192];
      default: midstate_abcd = midstate[255:224];
    endcase
    case (midstate_word)
      2'd3:    midstate_efgh = midstate[31:0];
      2'd2:    midstate_efgh = midstate[63:32];
      2'd1:    midstate_efgh = midstate[95:64];
      default: midstate_efgh = midstate[127:96];
    endcase
  end

  // Digest register: the sums leave the engine from flops, since the key
  // registers behind them take a multiplexer and a long wire.
  assign digest_load = (rounds & ~phase & (round >= 6'd61)) | finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      digest_valid <= 1'b0;
      done_late    <= 1'b0;
    end else begin
      digest_valid <= digest_load;
      done_late    <= finish;
    end
  end

  // Loaded in every engine cycle, and read only while digest_valid is high
  always_ff @(posedge clk) begin
    digest_word <= 2'd0 - round[1:0];
    digest_abcd <= a_next;
    digest_efgh <= e_next;
  end

endmodule
