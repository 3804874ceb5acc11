// -----------------------------------------------------------------------------
// cfm_sweeper.sv
// Continuity timer sweep slot and entry counter
// -----------------------------------------------------------------------------
module cfm_sweeper
  import cfm_pkg::*;
#(
  localparam int ENTRY_W = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [6:0]         tick,
  input  logic               walk_done,
  input  logic               sweep_taken,
  output logic               sweep_due,
  output logic [ENTRY_W-1:0] sweep_entry
);

  // Decode the slot one tick early so that the issue select sees a register.
  localparam logic [6:0] DUE_TICK = 7'(SWEEP_PHASE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_due   <= 1'b0;
      sweep_entry <= '0;
    end else begin
      sweep_due <= walk_done & (tick == DUE_TICK);

      if (sweep_taken) begin
        sweep_entry <= sweep_entry + 1'b1;
      end
    end
  end

endmodule
