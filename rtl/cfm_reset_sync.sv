// -----------------------------------------------------------------------------
// cfm_reset_sync.sv
// Reset synchronizer with asynchronous and synchronous outputs
// -----------------------------------------------------------------------------
module cfm_reset_sync #(
  parameter int SYNC_STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic arst_q_n,
  output logic srst_n
);

  logic [1:0] async_q;

  // asserted asynchronously, released after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) async_q <= 2'b00;
    else         async_q <= {async_q[0], 1'b1};
  end

  // A register that resets synchronously must never see the asynchronous
  // edge, so the synchronous output is retimed by plain registers.
  logic [SYNC_STAGES-1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[SYNC_STAGES-2:0], async_q[1]};
  end

  // test bypass
  assign arst_q_n = test_mode ? arst_n : async_q[1];
  assign srst_n   = test_mode ? arst_n : sync_q[SYNC_STAGES-1];

endmodule
