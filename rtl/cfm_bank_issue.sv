// -----------------------------------------------------------------------------
// cfm_bank_issue.sv
// Slot issue for lanes, sweeper and indirect access
// -----------------------------------------------------------------------------
module cfm_bank_issue
  import cfm_pkg::*;
#(
  localparam int SLOT_W   = 5,
  localparam int ENTRY_W  = 9,
  localparam int FIELDS_W = REQ_W - Q_TAG
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOT_W-1:0]           tick_slot,
  input  logic                        walk_busy,
  input  logic                        write_busy,

  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0]            head_due,
  input  logic [LANES-1:0][REQ_W-1:0] head_data,
  output logic [LANES-1:0]            head_pop,
  input  logic [LANES-1:0]            queue_overflow,
  input  logic                        request_conflict,

  input  logic                        cfg_valid,
  input  logic                        cfg_due_slot,
  input  logic [C_DATA-1:0]           cfg_head,

  input  logic                        sweep_due,
  input  logic [ENTRY_W-1:0]          sweep_entry,
  output logic                        sweep_taken,

  output logic                        issue_valid,
  output logic [ENTRY_W-1:0]          issue_entry,
  output logic [2:0]                  issue_op,
  output logic                        issue_lane_op,
  output logic                        issue_sweep,
  output logic                        issue_cfg,
  output logic [1:0]                  issue_lane,
  output logic [FIELDS_W-1:0]         issue_fields,
  output logic                        bank_error
);

  // slot - tick modulo 32 from this value up means the slot has passed
  localparam logic [SLOT_W-1:0] LATE_MIN = SLOT_W'(17);

  logic port_free;

  assign port_free = ~walk_busy & ~write_busy;

  // ---------------------------------------------------------------------------
  // Indirect access head
  // ---------------------------------------------------------------------------
  // The bank keeps the access until the next cfg_valid, so only its pending
  // state is held here.
  logic              cfg_hold;
  logic              cfg_pending;
  logic [SLOT_W-1:0] cfg_slot;
  logic [SLOT_W-1:0] cfg_wait;
  logic              cfg_due;
  logic              cfg_late;
  logic              cfg_grant;

  assign cfg_pending = cfg_valid | cfg_hold;
  assign cfg_slot    = cfg_head[C_SLOT +: SLOT_W];
  assign cfg_wait    = cfg_slot - tick_slot;
  assign cfg_due     = cfg_pending & cfg_due_slot;
  assign cfg_late    = cfg_pending & (cfg_wait >= LATE_MIN);

  // ---------------------------------------------------------------------------
  // Lane heads
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]               lane_due;
  logic [LANES-1:0]               lane_late;
  logic [LANES-1:0]               lane_grant;
  logic [LANES-1:0][ENTRY_W-1:0]  lane_entry;
  logic [LANES-1:0][2:0]          lane_op;
  logic [LANES-1:0][1:0]          lane_index;
  logic [LANES-1:0][FIELDS_W-1:0] lane_fields;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] slot_wait;

    assign slot      = head_data[l][Q_SLOT +: SLOT_W];
    assign slot_wait = slot - tick_slot;

    assign lane_due[l]  = head_valid[l] & head_due[l];
    assign lane_late[l] = head_valid[l] & (slot_wait >= LATE_MIN);

    assign lane_entry[l]  = {ENTRY_W{lane_grant[l]}} & head_data[l][Q_ENTRY +: ENTRY_W];
    assign lane_op[l]     = {3{lane_grant[l]}} & head_data[l][Q_OP +: 3];
    assign lane_index[l]  = {2{lane_grant[l]}} & 2'(l);
    assign lane_fields[l] = {FIELDS_W{lane_grant[l]}} & head_data[l][Q_TAG +: FIELDS_W];
  end

  // ---------------------------------------------------------------------------
  // Port grant
  // ---------------------------------------------------------------------------
  // Sweeper, indirect access and lanes in fixed order. A due head that loses
  // is late in the next cycle and is discarded with bank_error, which never
  // happens while the scheduler keeps its reservations.
  logic [LANES-1:0] lane_blocked;

  assign sweep_taken     = sweep_due & port_free;
  assign cfg_grant       = cfg_due & port_free & ~sweep_due;
  assign lane_blocked[0] = ~port_free | sweep_due | cfg_due;

  for (genvar l = 1; l < LANES; l++) begin : g_blocked
    assign lane_blocked[l] = lane_blocked[l-1] | lane_due[l-1];
  end

  assign lane_grant = lane_due & ~lane_blocked;
  assign head_pop   = lane_grant | lane_late;

  // ---------------------------------------------------------------------------
  // Issue select
  // ---------------------------------------------------------------------------
  // The grants are one-hot, so the select is a flat AND-OR ahead of the macro
  // address pins.
  logic [ENTRY_W-1:0] sweep_part;
  logic [ENTRY_W-1:0] cfg_entry_part;
  logic [2:0]         cfg_op_part;

  assign sweep_part     = {ENTRY_W{sweep_taken}} & sweep_entry;
  assign cfg_entry_part = {ENTRY_W{cfg_grant}} & cfg_head[C_ENTRY +: ENTRY_W];
  assign cfg_op_part    = {3{cfg_grant}} & cfg_head[C_OP +: 3];

  assign issue_lane_op = |lane_grant;
  assign issue_sweep   = sweep_taken;
  assign issue_cfg     = cfg_grant;
  assign issue_valid   = sweep_taken | cfg_grant | issue_lane_op;

  assign issue_entry  = sweep_part | cfg_entry_part | lane_entry[0] | lane_entry[1] | lane_entry[2] | lane_entry[3];
  assign issue_op     = cfg_op_part | lane_op[0] | lane_op[1] | lane_op[2] | lane_op[3];
  assign issue_lane   = lane_index[0] | lane_index[1] | lane_index[2] | lane_index[3];
  assign issue_fields = lane_fields[0] | lane_fields[1] | lane_fields[2] | lane_fields[3];

  // ---------------------------------------------------------------------------
  // Pending access and sticky error
  // ---------------------------------------------------------------------------
  logic sweep_missed;

  assign sweep_missed = sweep_due & ~port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold   <= 1'b0;
      bank_error <= 1'b0;
    end else begin
      cfg_hold   <= cfg_pending & ~cfg_grant & ~cfg_late;
      bank_error <= bank_error | (|lane_late) | cfg_late | sweep_missed | (|queue_overflow) | request_conflict;
    end
  end

endmodule
