// -----------------------------------------------------------------------------
// cfm_defect_irq.sv
// Defect event capture, pending bits and interrupt
// -----------------------------------------------------------------------------
module cfm_defect_irq
  import cfm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           aclk,
  input  logic                           axi_rst_n,

  input  logic [BANKS-1:0]               defect_valid,
  input  logic [BANKS-1:0][DEFECT_W-1:0] defect_data,

  input  logic                           pending_clear,
  input  logic                           enable_write,
  input  logic [BANKS-1:0]               irq_wdata,
  output logic [BANKS-1:0]               irq_pending,
  output logic [BANKS-1:0]               irq_enable,
  output logic [BANKS-1:0][14:0]         defect_first,
  output logic                           irq
);

  // ---------------------------------------------------------------------------
  // Event input registers
  // ---------------------------------------------------------------------------
  // The events cross half the die from the crossbar, so they are registered
  // on clk before any logic. The data copy has no enable because the
  // crossbar holds its data between events.
  logic [BANKS-1:0]               defect_valid_q;
  logic [BANKS-1:0][DEFECT_W-1:0] defect_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_valid_q <= '0;
    end else begin
      defect_valid_q <= defect_valid;
    end
  end

  always_ff @(posedge clk) begin
    defect_data_q <= defect_data;
  end

  // ---------------------------------------------------------------------------
  // aclk phase seen from clk
  // ---------------------------------------------------------------------------
  // The toggle flips at every aclk edge. Its clk copy differs from it exactly
  // in the clk cycle that begins at an aclk edge, whose events the aclk
  // registers would miss without the hold stage below.
  logic aclk_toggle_q;
  logic toggle_seen_q;
  logic after_aclk_edge;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aclk_toggle_q <= 1'b0;
    end else begin
      aclk_toggle_q <= ~aclk_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= aclk_toggle_q;
    end
  end

  assign after_aclk_edge = toggle_seen_q ^ aclk_toggle_q;

  // ---------------------------------------------------------------------------
  // clk side hold stage
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]               hold_valid_q;
  logic [BANKS-1:0][DEFECT_W-1:0] hold_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
    end else begin
      hold_valid_q <= defect_valid_q & {BANKS{after_aclk_edge}};
    end
  end

  // ---------------------------------------------------------------------------
  // Events at the aclk edge
  // ---------------------------------------------------------------------------
  // The held event is the earlier of the two clk cycles, so it wins.
  logic [BANKS-1:0]               event_valid;
  logic [BANKS-1:0][DEFECT_W-1:0] event_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_event
    always_ff @(posedge clk) begin
      if (after_aclk_edge && defect_valid_q[b]) begin
        hold_data_q[b] <= defect_data_q[b];
      end
    end

    assign event_valid[b] = hold_valid_q[b] | defect_valid_q[b];
    assign event_data[b]  = hold_valid_q[b] ? hold_data_q[b] : defect_data_q[b];
  end

  // ---------------------------------------------------------------------------
  // Pending, enable and first defect
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]       pending_q;
  logic [BANKS-1:0]       enable_q;
  logic [BANKS-1:0][14:0] first_q;
  logic                   irq_q;
  logic [BANKS-1:0]       pending_kept;
  logic [BANKS-1:0]       pending_next;
  logic [BANKS-1:0]       enable_next;

  // an event in the cycle of the clear counts after the clear
  assign pending_kept = pending_q & ~({BANKS{pending_clear}} & irq_wdata);
  assign pending_next = pending_kept | event_valid;
  assign enable_next  = enable_write ? irq_wdata : enable_q;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      pending_q <= '0;
      enable_q  <= '0;
      irq_q     <= 1'b0;
    end else begin
      pending_q <= pending_next;
      enable_q  <= enable_next;
      irq_q     <= |(pending_next & enable_next);
    end
  end

  // DEFECT_FIRST holds the MEP index in [11:0] and the flags above it
  for (genvar b = 0; b < BANKS; b++) begin : g_first
    always_ff @(posedge aclk) begin
      if (!axi_rst_n) begin
        first_q[b] <= '0;
      end else if (event_valid[b] && !pending_kept[b]) begin
        first_q[b] <= {event_data[b][11:9], 3'(b), event_data[b][8:0]};
      end
    end
  end

  assign irq_pending  = pending_q;
  assign irq_enable   = enable_q;
  assign defect_first = first_q;
  assign irq          = irq_q;

endmodule
