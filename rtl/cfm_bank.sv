// -----------------------------------------------------------------------------
// cfm_bank.sv
// Bank partition of 512 endpoints
// -----------------------------------------------------------------------------
module cfm_bank
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic                   req0_valid,
  input  logic [REQ_W-1:0]       req0_data,
  input  logic                   req1_valid,
  input  logic [REQ_W-1:0]       req1_data,
  input  logic                   req2_valid,
  input  logic [REQ_W-1:0]       req2_data,
  input  logic                   req3_valid,
  input  logic [REQ_W-1:0]       req3_data,
  input  logic                   cfg_valid,
  input  logic [CFG_W-1:0]       cfg_data,
  output logic                   rsp_valid,
  output logic [RSP_W-1:0]       rsp_data,
  output logic [1:0]             rsp_lane,
  output logic                   rsp_cfg,
  output logic                   defect_valid,
  output logic [DEFECT_W-1:0]    defect_data
);

  localparam int ENTRY_W  = 9;
  localparam int FIELDS_W = REQ_W - Q_TAG;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Every input port drives its own register directly, and these registers
  // load every cycle. An enable or a clock gate here would put the request
  // valids back on the port paths. The reset register is the last of the
  // three reset stages, so the tick below equals the scheduler's tick in
  // every cycle.
  logic                        bank_rst_n;
  logic [LANES-1:0]            req_valid_q;
  logic [LANES-1:0][REQ_W-1:0] req_data_q;
  logic                        cfg_valid_q;
  logic [CFG_W-1:0]            cfg_data_q;

  always_ff @(posedge clk) begin
    bank_rst_n     <= rst_n;
    req_valid_q[0] <= req0_valid;
    req_valid_q[1] <= req1_valid;
    req_valid_q[2] <= req2_valid;
    req_valid_q[3] <= req3_valid;
    req_data_q[0]  <= req0_data;
    req_data_q[1]  <= req1_data;
    req_data_q[2]  <= req2_data;
    req_data_q[3]  <= req3_data;
    cfg_valid_q    <= cfg_valid;
    cfg_data_q     <= cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Tick
  // ---------------------------------------------------------------------------
  logic [6:0] tick;
  logic [4:0] tick_next;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      tick <= '0;
    end else begin
      tick <= tick + 1'b1;
    end
  end

  assign tick_next = tick[4:0] + 1'b1;

  // ---------------------------------------------------------------------------
  // Lane select
  // ---------------------------------------------------------------------------
  // At most one lane sends in a cycle. A cycle with more than one valid keeps
  // the lowest lane and raises bank_error.
  logic [LANES-1:0] valid_below;
  logic [LANES-1:0] queue_push;
  logic             request_conflict;

  assign valid_below[0] = 1'b0;

  for (genvar l = 1; l < LANES; l++) begin : g_below
    assign valid_below[l] = valid_below[l-1] | req_valid_q[l-1];
  end

  assign queue_push       = req_valid_q & ~valid_below;
  assign request_conflict = (req_valid_q != queue_push);

  // ---------------------------------------------------------------------------
  // Indirect access
  // ---------------------------------------------------------------------------
  // The access is issued from the input register in its arrival cycle or
  // from the held copy later. The held copy stays until the next cfg_valid,
  // and the indirect engine sends that only after this access has answered.
  logic              cfg_clk;
  logic [CFG_W-1:0]  cfg_held;
  logic [C_DATA-1:0] cfg_head;
  logic              cfg_arrival_due;
  logic              cfg_held_due_q;
  logic              cfg_due;

  cfm_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_valid_q | ~bank_rst_n),
    .test_en (test_mode),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_held <= cfg_data_q;
  end

  assign cfg_head = cfg_valid_q ? cfg_data_q[C_DATA-1:0] : cfg_held[C_DATA-1:0];

  // The held access compares its slot with the next tick a cycle early.
  always_ff @(posedge clk) begin
    cfg_held_due_q <= (cfg_head[C_SLOT +: 5] == tick_next);
  end

  assign cfg_arrival_due = (cfg_data_q[C_SLOT +: 5] == tick[4:0]);
  assign cfg_due         = cfg_valid_q ? cfg_arrival_due : cfg_held_due_q;

  // ---------------------------------------------------------------------------
  // Clear walk
  // ---------------------------------------------------------------------------
  logic [8:0] walk_row;
  logic       walk_busy;
  logic       walk_done;

  // The walk also holds the port during reset, which writes row 0 again and
  // keeps the reset net off the macro pins.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      walk_row <= '0;
    end else if (!walk_row[8]) begin
      walk_row <= walk_row + 1'b1;
    end
  end

  assign walk_busy = ~walk_row[8];
  assign walk_done = walk_row[8];

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0]            head_due;
  logic [LANES-1:0][REQ_W-1:0] head_data;
  logic [LANES-1:0]            head_pop;
  logic [LANES-1:0]            queue_overflow;

  cfm_bank_queue #(.DEPTH(QUEUE_DEPTH)) u_queue_0 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .test_mode  (test_mode),
    .tick_slot  (tick[4:0]),
    .tick_next  (tick_next),
    .push_valid (queue_push[0]),
    .push_data  (req_data_q[0]),
    .head_pop   (head_pop[0]),
    .head_valid (head_valid[0]),
    .head_due   (head_due[0]),
    .head_data  (head_data[0]),
    .overflow   (queue_overflow[0])
  );

  cfm_bank_queue #(.DEPTH(QUEUE_DEPTH)) u_queue_1 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .test_mode  (test_mode),
    .tick_slot  (tick[4:0]),
    .tick_next  (tick_next),
    .push_valid (queue_push[1]),
    .push_data  (req_data_q[1]),
    .head_pop   (head_pop[1]),
    .head_valid (head_valid[1]),
    .head_due   (head_due[1]),
    .head_data  (head_data[1]),
    .overflow   (queue_overflow[1])
  );

  cfm_bank_queue #(.DEPTH(QUEUE_DEPTH)) u_queue_2 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .test_mode  (test_mode),
    .tick_slot  (tick[4:0]),
    .tick_next  (tick_next),
    .push_valid (queue_push[2]),
    .push_data  (req_data_q[2]),
    .head_pop   (head_pop[2]),
    .head_valid (head_valid[2]),
    .head_due   (head_due[2]),
    .head_data  (head_data[2]),
    .overflow   (queue_overflow[2])
  );

  cfm_bank_queue #(.DEPTH(QUEUE_DEPTH)) u_queue_3 (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .test_mode  (test_mode),
    .tick_slot  (tick[4:0]),
    .tick_next  (tick_next),
    .push_valid (queue_push[3]),
    .push_data  (req_data_q[3]),
    .head_pop   (head_pop[3]),
    .head_valid (head_valid[3]),
    .head_due   (head_due[3]),
    .head_data  (head_data[3]),
    .overflow   (queue_overflow[3])
  );

  // ---------------------------------------------------------------------------
  // Sweeper and issue
  // ---------------------------------------------------------------------------
  logic                sweep_due;
  logic [ENTRY_W-1:0]  sweep_entry;
  logic                sweep_taken;
  logic                write_valid;
  logic                issue_valid;
  logic [ENTRY_W-1:0]  issue_entry;
  logic [2:0]          issue_op;
  logic                issue_lane_op;
  logic                issue_sweep;
  logic                issue_cfg;
  logic [1:0]          issue_lane;
  logic [FIELDS_W-1:0] issue_fields;
  logic                bank_error;

  cfm_sweeper u_sweeper (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .tick        (tick),
    .walk_done   (walk_done),
    .sweep_taken (sweep_taken),
    .sweep_due   (sweep_due),
    .sweep_entry (sweep_entry)
  );

  cfm_bank_issue u_issue (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .tick_slot        (tick[4:0]),
    .walk_busy        (walk_busy),
    .write_busy       (write_valid),
    .head_valid       (head_valid),
    .head_due         (head_due),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .queue_overflow   (queue_overflow),
    .request_conflict (request_conflict),
    .cfg_valid        (cfg_valid_q),
    .cfg_due_slot     (cfg_due),
    .cfg_head         (cfg_head),
    .sweep_due        (sweep_due),
    .sweep_entry      (sweep_entry),
    .sweep_taken      (sweep_taken),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_op         (issue_op),
    .issue_lane_op    (issue_lane_op),
    .issue_sweep      (issue_sweep),
    .issue_cfg        (issue_cfg),
    .issue_lane       (issue_lane),
    .issue_fields     (issue_fields),
    .bank_error       (bank_error)
  );

  // ---------------------------------------------------------------------------
  // Read-modify-write
  // ---------------------------------------------------------------------------
  logic [1:0][127:0] cnt_rdata;
  logic [1:0][63:0]  ses_rdata;
  logic              write_pair;
  logic [7:0]        write_addr;
  logic [127:0]      write_cnt_data;
  logic [63:0]       write_ses_data;

  cfm_rmw u_rmw (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .test_mode      (test_mode),
    .walk_busy      (walk_busy),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .issue_op       (issue_op),
    .issue_lane_op  (issue_lane_op),
    .issue_sweep    (issue_sweep),
    .issue_cfg      (issue_cfg),
    .issue_lane     (issue_lane),
    .issue_fields   (issue_fields),
    .cfg_payload    (cfg_held[CFG_W-1:C_DATA]),
    .bank_error     (bank_error),
    .cnt_rdata      (cnt_rdata),
    .ses_rdata      (ses_rdata),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_addr     (write_addr),
    .write_cnt_data (write_cnt_data),
    .write_ses_data (write_ses_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_lane       (rsp_lane),
    .rsp_cfg        (rsp_cfg),
    .defect_valid   (defect_valid),
    .defect_data    (defect_data)
  );

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------
  // Walk, write and read never meet in one cycle, because the issue select is
  // held off while a walk row or a write owns the port. The address select
  // therefore comes from registers alone. Write data is zero during the walk.
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic       macro_write;
  logic [7:0] write_row;
  logic [7:0] macro_addr;

  assign macro_write = walk_busy | write_valid;
  assign write_row   = walk_busy ? walk_row[7:0] : write_addr;
  assign macro_addr  = macro_write ? write_row : issue_entry[7:0];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign macro_we[p] = walk_busy | (write_valid & (write_pair == 1'(p)));
    assign macro_ce[p] = macro_we[p] | (issue_valid & (issue_entry[8] == 1'(p)));
  end

  cfm_sram_256x128 u_cnt_sram_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr),
    .wdata (write_cnt_data),
    .rdata (cnt_rdata[0])
  );

  cfm_sram_256x128 u_cnt_sram_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr),
    .wdata (write_cnt_data),
    .rdata (cnt_rdata[1])
  );

  cfm_sram_256x64 u_ses_sram_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr),
    .wdata (write_ses_data),
    .rdata (ses_rdata[0])
  );

  cfm_sram_256x64 u_ses_sram_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr),
    .wdata (write_ses_data),
    .rdata (ses_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, which replaces this tie.
  assign scan_out = '0;

endmodule
