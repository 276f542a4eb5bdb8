// =============================================================================
// ICGx1_ASAP7_75t_R.sv : behavioural clock gate for Verilator runs
// =============================================================================

// The kit's own model uses a primitive that Verilator can't compile, so the
// project's unit benches use this one.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
