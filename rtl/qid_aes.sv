// =============================================================================
// qid_aes.sv : AES-128 encryption, two blocks in flight
// =============================================================================

module qid_aes (
  input  logic         clk,
  input  logic         rst,

  // Pair entry. The key must still be valid in the cycle after the load
  // (key_hold_next), and the second block is taken in that cycle.
  input  logic         load,
  input  logic [2:0]   load_tag,
  input  logic         load_second,
  input  logic [127:0] key,
  input  logic [127:0] block_first,
  input  logic [127:0] block_second,
  output logic         load_ready,
  output logic         key_hold_next,
  output logic         near_boundary,
  output logic         busy,

  // Results
  input  logic         first_free,
  input  logic         second_free,
  output logic         first_done,
  output logic [2:0]   first_tag,
  output logic         second_done,
  output logic [127:0] result
);

  // ---------------------------------------------------------------------------
  // Round functions
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shift_rows[8*(4*column+row) +: 8] = value[8*(4*((column+row)%4)+row) +: 8];
      end
    end
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] value);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    for (int column = 0; column < 4; column++) begin
      a0 = value[32*column +: 8];
      a1 = value[32*column+8 +: 8];
      a2 = value[32*column+16 +: 8];
      a3 = value[32*column+24 +: 8];
      mix_columns[32*column +: 8]    = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
      mix_columns[32*column+8 +: 8]  = xtime(a1 ^ a2) ^ a0 ^ a2 ^ a3;
      mix_columns[32*column+16 +: 8] = xtime(a2 ^ a3) ^ a0 ^ a1 ^ a3;
      mix_columns[32*column+24 +: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
    end
  endfunction

  // Round constant of the key combined at this phase (round phase/2 + 1)
  function automatic logic [7:0] round_constant(input logic [3:0] round_index);
    unique case (round_index)
      4'd0:    round_constant = 8'h01;
      4'd1:    round_constant = 8'h02;
      4'd2:    round_constant = 8'h04;
      4'd3:    round_constant = 8'h08;
      4'd4:    round_constant = 8'h10;
      4'd5:    round_constant = 8'h20;
      4'd6:    round_constant = 8'h40;
      4'd7:    round_constant = 8'h80;
      4'd8:    round_constant = 8'h1b;
      default: round_constant = 8'h36;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pair control
  // ---------------------------------------------------------------------------

  logic [4:0]   phase;
  logic [4:0]   phase_next;
  logic [2:0]   tag;
  logic         has_second;
  logic         second_finishing;
  logic         pair_active;
  logic         first_phase;
  logic         last_phase;
  logic         odd_round;
  logic         pair_active_next;
  logic         stall;
  logic         advance;
  logic         key_hold;

  assign pair_active = (tag != 3'd0);

  assign stall   = (last_phase & pair_active & ~first_free)
                 | (first_phase & second_finishing & ~second_free);
  assign advance = ~stall;

  assign load_ready    = advance & (last_phase | ~pair_active);
  assign key_hold_next = advance ? load : key_hold;
  assign busy          = pair_active | second_finishing;

  // A subkey taken at phase 19 would meet the second result of the pair
  // still in its register, so the window closes a cycle early.
  assign near_boundary = pair_active ? ((phase >= 5'd16) & ~last_phase) : ~second_finishing;

  assign first_done  = advance & last_phase & pair_active;
  assign first_tag   = tag;
  assign second_done = advance & first_phase & second_finishing;

  always_comb begin
    if (load | last_phase) begin
      phase_next = 5'd0;
    end else if (pair_active) begin
      phase_next = phase + 5'd1;
    end else begin
      phase_next = phase;
    end
  end

  // Phase decodes are kept in flops, because they select wide multiplexers
  // in front of the S-boxes.
  assign pair_active_next = load | (pair_active & ~last_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase            <= 5'd0;
      key_hold         <= 1'b0;
      first_phase      <= 1'b1;
      last_phase       <= 1'b0;
      odd_round        <= 1'b0;
      tag              <= 3'd0;
      has_second       <= 1'b0;
      second_finishing <= 1'b0;
    end else if (advance) begin
      key_hold    <= load;
      phase       <= phase_next;
      first_phase <= (phase_next == 5'd0);
      last_phase  <= (phase_next == 5'd19);
      odd_round   <= phase_next[0] & (phase_next != 5'd19) & pair_active_next;
      if (load) begin
        tag              <= load_tag;
        has_second       <= load_second;
        second_finishing <= last_phase & has_second;
      end else if (last_phase) begin
        tag              <= 3'd0;
        has_second       <= 1'b0;
        second_finishing <= has_second;
      end else if (first_phase) begin
        second_finishing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round datapath
  // ---------------------------------------------------------------------------

  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] substituted;
  logic [127:0] substituted_next;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic         final_round;

  for (genvar index = 0; index < 16; index++) begin : g_state_sbox
    qid_aes_sbox u_sbox (
      .in  (state[8*index +: 8]),
      .out (substituted_next[8*index +: 8])
    );
  end

  // The first block finishes at phase 19 and the second at phase 0
  assign final_round = last_phase | first_phase;
  assign shifted     = shift_rows(substituted);
  assign mixed       = mix_columns(shifted);
  assign result      = (final_round ? shifted : mixed) ^ round_key;

  // State input is chosen by phase alone, so the load decision only steers
  // the control flops. An idle engine reloads block_first every cycle.
  always_ff @(posedge clk) begin
    if (advance) begin
      substituted <= substituted_next;
      if (last_phase | ~pair_active) begin
        state <= block_first ^ key;
      end else if (first_phase) begin
        state <= block_second ^ key;
      end else begin
        state <= result;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key expansion
  // ---------------------------------------------------------------------------

  // Round key r is used at phases 2r-1 and 2r. Its SubWord is formed at phase
  // 2r-3 and it is combined at phase 2r-2. Round 1 comes from the cipher key
  // itself, whose SubWord is formed at the load edge.
  logic [31:0]  key_word;
  logic [31:0]  sub_source;
  logic [31:0]  sub_word;
  logic [127:0] combine_source;
  logic [31:0]  combined_0;
  logic [31:0]  combined_1;
  logic [31:0]  combined_2;
  logic [31:0]  combined_3;

  assign sub_source = odd_round ? round_key[127:96] : key[127:96];

  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    qid_aes_sbox u_sbox (
      .in  (sub_source[8*((index+1)%4) +: 8]),
      .out (sub_word[8*index +: 8])
    );
  end

  assign combine_source = first_phase ? key : round_key;
  assign combined_0     = combine_source[31:0] ^ key_word ^ {24'd0, round_constant(phase[4:1])};
  assign combined_1     = combine_source[63:32] ^ combined_0;
  assign combined_2     = combine_source[95:64] ^ combined_1;
  assign combined_3     = combine_source[127:96] ^ combined_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      key_word <= sub_word;
      if (~phase[0] & pair_active) begin
        round_key <= {combined_3, combined_2, combined_1, combined_0};
      end
    end
  end

endmodule
