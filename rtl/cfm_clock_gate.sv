// -----------------------------------------------------------------------------
// cfm_clock_gate.sv
// Wrapper of the integrated clock gate cell
// -----------------------------------------------------------------------------
module cfm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  // Synthesis maps this module onto the kit's ICG cell.
  always_latch begin
    if (!clk) en_latched = en | test_en;
  end

  assign gclk = clk & en_latched;

endmodule
