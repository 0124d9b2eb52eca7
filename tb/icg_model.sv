// ============================================================================
// icg_model.sv : ASAP7 clock gate model for Verilator builds
// ============================================================================

// The platform's model takes its inputs through the delayed nets of its
// timing checks, which Verilator leaves undriven, so the bench builds that
// the project runs itself use this one.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
