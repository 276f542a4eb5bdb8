// =============================================================================
// qid_ghash.sv : GHASH, 128 x 16 digit-serial multiplier
// =============================================================================

// Bit i of the internal vectors is the coefficient of x^i (NIST SP 800-38D,
// section 6.3). One 16-bit digit of (X xor C) is multiplied by H per cycle.
module qid_ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_h,
  input  logic [127:0] h,
  input  logic         clear,
  input  logic         block_valid,
  input  logic [127:0] block,
  output logic         block_ready,
  output logic         idle,
  output logic [127:0] hash
);

  // Byte 0 in bits 7:0 to coefficient order, and back
  function automatic logic [127:0] reflect(input logic [127:0] value);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        reflect[8*byte_index+bit_index] = value[8*byte_index+7-bit_index];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic         gated_clk;
  logic         pending;
  logic [2:0]   steps;
  logic         staged;
  logic         enable;

  assign enable = rst | pending | (steps != 3'd0) | staged | block_valid | clear | load_h;

  qid_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // A block waits here for a cycle before the digit step takes it, because
  // the byte alignment in front of it fills the cycle in which it is offered.
  // The step needs eight cycles a block, so the wait costs no throughput.
  logic         engine_ready;
  logic         block_take;
  logic [127:0] staged_block;

  assign engine_ready = ~pending & (steps <= 3'd1);
  assign block_ready  = ~staged | engine_ready;
  assign block_take   = block_valid & block_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else if (block_take) begin
      staged <= 1'b1;
    end else if (engine_ready) begin
      staged <= 1'b0;
    end
  end

  // The data follows the ready alone, to keep the offer off its enable
  always_ff @(posedge gated_clk) begin
    if (block_ready) begin
      staged_block <= block;
    end
  end

  // ---------------------------------------------------------------------------
  // Digit step
  // ---------------------------------------------------------------------------

  logic [127:0] subkey;
  logic [127:0] operand;
  logic [127:0] accumulator;
  logic [127:0] first_operand;
  logic [15:0]  digit;
  logic [127:0] base;
  logic [142:0] product;
  logic [15:0]  overflow;
  logic [22:0]  fold;
  logic [127:0] accumulator_next;

  // The first step of a block folds in the previous hash and starts from zero
  assign first_operand = accumulator ^ operand;
  assign digit         = pending ? first_operand[127:112] : operand[127:112];
  assign base          = pending ? 128'd0 : accumulator;

  // Partial product of H and one digit
  always_comb begin
    product = 143'd0;
    for (int index = 0; index < 16; index++) begin
      product = product ^ ({15'd0, subkey & {128{digit[index]}}} << index);
    end
  end

  // Reduction by x^128 = x^7 + x^2 + x + 1
  assign overflow = base[127:112] ^ {1'b0, product[142:128]};
  assign fold     = {7'd0, overflow}
                  ^ {6'd0, overflow, 1'b0}
                  ^ {5'd0, overflow, 2'd0}
                  ^ {overflow, 7'd0};

  assign accumulator_next = {base[111:0], 16'd0} ^ product[127:0] ^ {105'd0, fold};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= 1'b0;
      steps   <= 3'd0;
    end else if (pending) begin
      pending <= 1'b0;
      steps   <= 3'd7;
    end else if (steps != 3'd0) begin
      steps   <= steps - 3'd1;
      pending <= (steps == 3'd1) & staged;
    end else begin
      pending <= staged;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_h) begin
      subkey <= reflect(h);
    end

    if (pending) begin
      accumulator <= accumulator_next;
      operand     <= {first_operand[111:0], 16'd0};
    end else if (steps != 3'd0) begin
      accumulator <= accumulator_next;
      if ((steps == 3'd1) & staged) begin
        operand <= reflect(staged_block);
      end else begin
        operand <= {operand[111:0], 16'd0};
      end
    end else begin
      if (clear) begin
        accumulator <= 128'd0;
      end
      if (staged) begin
        operand <= reflect(staged_block);
      end
    end
  end

  assign idle = ~pending & (steps == 3'd0) & ~staged;
  assign hash        = reflect(accumulator);

endmodule
