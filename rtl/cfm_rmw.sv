// -----------------------------------------------------------------------------
// cfm_rmw.sv
// Counter and session read-modify-write with forwarding
// -----------------------------------------------------------------------------
module cfm_rmw
  import cfm_pkg::*;
#(
  localparam int ENTRY_W  = 9,
  localparam int FIELDS_W = REQ_W - Q_TAG,
  localparam int CNT_W    = 128,
  localparam int SES_W    = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  walk_busy,

  input  logic                  issue_valid,
  input  logic [ENTRY_W-1:0]    issue_entry,
  input  logic [2:0]            issue_op,
  input  logic                  issue_lane_op,
  input  logic                  issue_sweep,
  input  logic                  issue_cfg,
  input  logic [1:0]            issue_lane,
  input  logic [FIELDS_W-1:0]   issue_fields,
  input  logic [CNT_W-1:0]      cfg_payload,
  input  logic                  bank_error,

  input  logic [1:0][CNT_W-1:0] cnt_rdata,
  input  logic [1:0][SES_W-1:0] ses_rdata,

  output logic                  write_valid,
  output logic                  write_pair,
  output logic [7:0]            write_addr,
  output logic [CNT_W-1:0]      write_cnt_data,
  output logic [SES_W-1:0]      write_ses_data,

  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  output logic [1:0]            rsp_lane,
  output logic                  rsp_cfg,
  output logic                  defect_valid,
  output logic [DEFECT_W-1:0]   defect_data
);

  // request field offsets from the tag upwards
  localparam int P_TAG      = 0;
  localparam int P_ACTION   = Q_ACTION - Q_TAG;
  localparam int P_MEP_RX   = Q_MEP_RX - Q_TAG;
  localparam int P_SEQ      = Q_SEQ - Q_TAG;
  localparam int P_RMEP     = Q_RMEP - Q_TAG;
  localparam int P_INTERVAL = Q_INTERVAL - Q_TAG;
  localparam int P_RDI      = Q_RDI - Q_TAG;

  localparam logic [TIMER_W-1:0] TIMER_MAX = '1;

  // ---------------------------------------------------------------------------
  // Stage 1, macro read
  // ---------------------------------------------------------------------------
  logic                s1_valid;
  logic                s1_forward;
  logic [ENTRY_W-1:0]  s1_entry;
  logic [2:0]          s1_op;
  logic                s1_lane_op;
  logic                s1_sweep;
  logic                s1_cfg;
  logic [1:0]          s1_lane;
  logic [FIELDS_W-1:0] s1_fields;

  // The read at s+1 of the entry written at s+2 sees the old word, so the
  // forward select is decided here, one cycle ahead of the read data register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_forward <= 1'b0;
    end else begin
      s1_valid   <= issue_valid;
      s1_forward <= issue_valid & s1_valid & (issue_entry == s1_entry);
    end
  end

  // These registers load every cycle. A clock gate on issue_valid would put
  // the slot compare and grant of the issue logic on a gate enable.
  always_ff @(posedge clk) begin
    s1_entry   <= issue_entry;
    s1_op      <= issue_op;
    s1_lane_op <= issue_lane_op;
    s1_sweep   <= issue_sweep;
    s1_cfg     <= issue_cfg;
    s1_lane    <= issue_lane;
    s1_fields  <= issue_fields;
  end

  // ---------------------------------------------------------------------------
  // Stage 2 controls
  // ---------------------------------------------------------------------------
  logic               s2_valid;
  logic               s2_lane_op;
  logic               s2_sweep;
  logic               s2_cfg;
  logic               s2_add_txfcl;
  logic               s2_add_rxfcl;
  logic               s2_add_txseq;
  logic               s2_ccm_rx;
  logic               s2_cnt_write;
  logic               s2_ses_write;
  logic               s2_ack;
  logic               s2_thr_write;
  logic               s2_show_cnt;
  logic               s2_show_ses;
  logic               s2_show_thr;
  logic [ENTRY_W-1:0] s2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_lane_op   <= 1'b0;
      s2_sweep     <= 1'b0;
      s2_cfg       <= 1'b0;
      s2_add_txfcl <= 1'b0;
      s2_add_rxfcl <= 1'b0;
      s2_add_txseq <= 1'b0;
      s2_ccm_rx    <= 1'b0;
      s2_cnt_write <= 1'b0;
      s2_ses_write <= 1'b0;
      s2_ack       <= 1'b0;
      s2_thr_write <= 1'b0;
      s2_show_cnt  <= 1'b0;
      s2_show_ses  <= 1'b0;
      s2_show_thr  <= 1'b0;
    end else begin
      s2_valid     <= s1_valid;
      s2_lane_op   <= s1_valid & s1_lane_op;
      s2_sweep     <= s1_valid & s1_sweep;
      s2_cfg       <= s1_valid & s1_cfg;
      s2_add_txfcl <= s1_valid & s1_lane_op & (s1_op == OP_DATA_TX);
      s2_add_rxfcl <= s1_valid & s1_lane_op & (s1_op == OP_DATA_RX);
      s2_add_txseq <= s1_valid & s1_lane_op & (s1_op == OP_CCM_TX);
      s2_ccm_rx    <= s1_valid & s1_lane_op & (s1_op == OP_CCM_RX);
      s2_cnt_write <= s1_valid & s1_cfg & (s1_op == CFG_WRITE_CNT);
      s2_ses_write <= s1_valid & s1_cfg & (s1_op == CFG_WRITE_SES);
      s2_ack       <= s1_valid & s1_cfg & (s1_op == CFG_ACK_SES);
      s2_thr_write <= s1_valid & s1_cfg & (s1_op == CFG_WRITE_THR);
      s2_show_cnt  <= s1_valid & s1_cfg & ((s1_op == CFG_READ_CNT) | (s1_op == CFG_WRITE_CNT));
      s2_show_ses  <= s1_valid & s1_cfg & ((s1_op == CFG_READ_SES) | (s1_op == CFG_WRITE_SES) | (s1_op == CFG_ACK_SES));
      s2_show_thr  <= s1_valid & s1_cfg & ((s1_op == CFG_READ_THR) | (s1_op == CFG_WRITE_THR));
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold table
  // ---------------------------------------------------------------------------
  logic [TIMER_W-1:0] threshold [8];

  for (genvar i = 0; i < 8; i++) begin : g_threshold
    logic               threshold_load;
    logic               threshold_clk;
    logic [TIMER_W-1:0] threshold_q;

    assign threshold_load = s2_thr_write & (s2_entry[2:0] == 3'(i));

    cfm_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (threshold_load | ~rst_n),
      .test_en (test_mode),
      .gclk    (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        threshold_q <= threshold_reset(3'(i));
      end else begin
        threshold_q <= cfg_payload[TIMER_W-1:0];
      end
    end

    assign threshold[i] = threshold_q;
  end

  // ---------------------------------------------------------------------------
  // Read data and threshold lookup
  // ---------------------------------------------------------------------------
  // A forwarded operation loads the previous operation's write data, which
  // leaves the update cycle with no forwarding mux.
  logic [CNT_W-1:0]   cnt_read;
  logic [SES_W-1:0]   ses_read;
  logic               s1_thr_op;
  logic [2:0]         threshold_index;
  logic               threshold_forward;
  logic [TIMER_W-1:0] threshold_read;

  assign cnt_read = s1_forward ? write_cnt_data : cnt_rdata[s1_entry[8]];
  assign ses_read = s1_forward ? write_ses_data : ses_rdata[s1_entry[8]];

  // The threshold is looked up a cycle early so that the update cycle holds
  // no table mux. A threshold write in stage 2 lands at the same edge, so it
  // is forwarded here.
  assign s1_thr_op         = s1_cfg & ((s1_op == CFG_READ_THR) | (s1_op == CFG_WRITE_THR));
  assign threshold_index   = s1_thr_op ? s1_entry[2:0] : ses_read[S_INTERVAL +: 3];
  assign threshold_forward = s2_thr_write & (s2_entry[2:0] == threshold_index);
  assign threshold_read    = threshold_forward ? cfg_payload[TIMER_W-1:0] : threshold[threshold_index];

  // ---------------------------------------------------------------------------
  // Stage 2 registers
  // ---------------------------------------------------------------------------
  logic                s2_clk;
  logic [1:0]          s2_lane;
  logic [FIELDS_W-1:0] s2_fields;
  logic [CNT_W-1:0]    cnt_old;
  logic [SES_W-1:0]    ses_old;
  logic [TIMER_W-1:0]  threshold_value;

  cfm_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid | ~rst_n),
    .test_en (test_mode),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_entry        <= s1_entry;
    s2_lane         <= s1_lane;
    s2_fields       <= s1_fields;
    cnt_old         <= cnt_read;
    ses_old         <= ses_read;
    threshold_value <= threshold_read;
  end

  // ---------------------------------------------------------------------------
  // Counter update
  // ---------------------------------------------------------------------------
  logic [31:0] seq;
  logic [31:0] txfcl_old;
  logic [31:0] rxfcl_old;
  logic [31:0] txseq_old;
  logic [31:0] rxseq_old;
  logic [31:0] txfcl_new;
  logic [31:0] rxfcl_new;
  logic [31:0] txseq_new;
  logic [31:0] rxseq_new;
  logic        seq_error;

  assign seq       = s2_fields[P_SEQ +: 32];
  assign txfcl_old = cnt_old[K_TXFCL +: 32];
  assign rxfcl_old = cnt_old[K_RXFCL +: 32];
  assign txseq_old = cnt_old[K_TXSEQ +: 32];
  assign rxseq_old = cnt_old[K_RXSEQ +: 32];

  assign txfcl_new = txfcl_old + 32'(s2_add_txfcl);
  assign rxfcl_new = rxfcl_old + 32'(s2_add_rxfcl);
  assign txseq_new = txseq_old + 32'(s2_add_txseq);
  assign rxseq_new = s2_ccm_rx ? seq + 1'b1 : rxseq_old;
  assign seq_error = s2_ccm_rx & (seq != rxseq_old);

  // ---------------------------------------------------------------------------
  // Session update
  // ---------------------------------------------------------------------------
  logic [12:0]        rmep_old;
  logic [2:0]         interval_old;
  logic [TIMER_W-1:0] timer_old;
  logic               loc_old;
  logic               error_ccm_old;
  logic               rdi_old;
  logic               ack_old;
  logic [15:0]        spare_old;

  assign rmep_old      = ses_old[S_RMEP +: 13];
  assign interval_old  = ses_old[S_INTERVAL +: 3];
  assign timer_old     = ses_old[S_TIMER +: TIMER_W];
  assign loc_old       = ses_old[S_LOC];
  assign error_ccm_old = ses_old[S_ERROR_CCM];
  assign rdi_old       = ses_old[S_RDI];
  assign ack_old       = ses_old[S_ACK];
  assign spare_old     = ses_old[S_SPARE +: 16];

  logic               enabled;
  logic               ccm_match;
  logic               ccm_good;
  logic               ccm_bad;
  logic               sweep_active;
  logic [TIMER_W-1:0] timer_step;
  logic               timer_expired;

  assign enabled      = (interval_old != 3'd0);
  assign ccm_match    = (s2_fields[P_RMEP +: 13] == rmep_old) & (s2_fields[P_INTERVAL +: 3] == interval_old);
  assign ccm_good     = s2_ccm_rx & enabled & ccm_match;
  assign ccm_bad      = s2_ccm_rx & enabled & ~ccm_match;
  assign sweep_active = s2_sweep & enabled;

  // The incremented timer reaches the threshold when the old timer already
  // reaches it or lies exactly one below it. The second test avoids a carry
  // chain, because A + 1 == K holds exactly when A ^ K == {A[n-2:0] & ~K[n-2:0], 1}.
  logic timer_reached;
  logic timer_one_below;

  assign timer_step      = (timer_old == TIMER_MAX) ? timer_old : timer_old + 1'b1;
  assign timer_reached   = (timer_old >= threshold_value);
  assign timer_one_below = ((timer_old ^ threshold_value) == {timer_old[TIMER_W-2:0] & ~threshold_value[TIMER_W-2:0], 1'b1});
  assign timer_expired   = timer_reached | timer_one_below;

  logic [TIMER_W-1:0] timer_new;
  logic               loc_new;
  logic               error_ccm_new;
  logic               rdi_new;
  logic               defect_rise;
  logic               ack_new;

  always_comb begin
    timer_new = timer_old;

    if (ccm_good) begin
      timer_new = '0;
    end else if (sweep_active) begin
      timer_new = timer_step;
    end
  end

  assign loc_new       = (loc_old & ~ccm_good) | (sweep_active & timer_expired);
  assign error_ccm_new = (error_ccm_old & ~ccm_good) | ccm_bad;
  assign rdi_new       = ccm_good ? s2_fields[P_RDI] : rdi_old;
  assign defect_rise   = (loc_new & ~loc_old) | (error_ccm_new & ~error_ccm_old) | (rdi_new & ~rdi_old);

  // An acknowledge names in its data word, in DEFECT_FIRST's flag layout, the
  // defects that software has been shown. It sets ack only if every defect
  // set at its slot is among them, so that a defect no event reported stays
  // unacknowledged and the next visit reports it.
  logic [2:0] ack_seen;
  logic       ack_covers;

  assign ack_seen   = cfg_payload[ACK_SEEN +: 3];
  assign ack_covers = ~((loc_new & ~ack_seen[0]) | (error_ccm_new & ~ack_seen[1]) | (rdi_new & ~ack_seen[2]));
  assign ack_new    = (s2_ack & ack_covers) | (ack_old & ~defect_rise);

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  // Every operation writes both macros of its pair back, reads included, so
  // the forwarded word is always the word in the macro. Both selects are
  // closed during the clear walk, which writes zero.
  logic [CNT_W-1:0] cnt_update;
  logic [SES_W-1:0] ses_update;
  logic             cnt_take_payload;
  logic             cnt_take_update;
  logic             ses_take_payload;
  logic             ses_take_update;

  assign cnt_update = {rxseq_new, txseq_new, rxfcl_new, txfcl_new};
  assign ses_update = {spare_old, ack_new, rdi_new, error_ccm_new, loc_new, timer_new, interval_old, rmep_old};

  assign cnt_take_payload = ~walk_busy & s2_cnt_write;
  assign cnt_take_update  = ~walk_busy & ~s2_cnt_write;
  assign ses_take_payload = ~walk_busy & s2_ses_write;
  assign ses_take_update  = ~walk_busy & ~s2_ses_write;

  assign write_valid    = s2_valid;
  assign write_pair     = s2_entry[8];
  assign write_addr     = s2_entry[7:0];
  assign write_cnt_data = ({CNT_W{cnt_take_payload}} & cfg_payload) | ({CNT_W{cnt_take_update}} & cnt_update);
  assign write_ses_data = ({SES_W{ses_take_payload}} & cfg_payload[SES_W-1:0]) | ({SES_W{ses_take_update}} & ses_update);

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [RSP_W-1:0] lane_response;
  logic [RSP_W-1:0] cfg_response;
  logic [9:0]       flags;
  logic [7:0]       tag;
  logic [1:0]       action;
  logic             mep_rx;
  logic [31:0]      seq_before;
  logic             rsp_load;
  logic             rsp_clk;

  assign tag        = s2_fields[P_TAG +: 8];
  assign action     = s2_fields[P_ACTION +: 2];
  assign mep_rx     = s2_fields[P_MEP_RX];
  assign seq_before = mep_rx ? rxseq_old : txseq_old;

  always_comb begin
    flags              = '0;
    flags[F_SEQ_ERROR] = seq_error;
    flags[F_ERROR_CCM] = error_ccm_new;
    flags[F_LOC]       = loc_new;
    flags[F_RDI]       = rdi_new;
    flags[F_BANK_ERR]  = bank_error;
    flags[F_MEP_RX]    = mep_rx;
  end

  always_comb begin
    lane_response                   = '0;
    lane_response[R_TAG +: 8]       = tag;
    lane_response[R_ACTION +: 2]    = action;
    lane_response[R_TXFCL +: 32]    = txfcl_new;
    lane_response[R_RXFCL +: 32]    = rxfcl_new;
    lane_response[R_SEQ +: 32]      = seq_before;
    lane_response[R_MEP +: ENTRY_W] = s2_entry;
    lane_response[R_FLAGS +: 10]    = flags;
  end

  // an indirect access returns the entry as it was before its own write
  assign cfg_response = ({RSP_W{s2_show_cnt}} & cnt_old)
                      | {{(RSP_W-SES_W){1'b0}}, {SES_W{s2_show_ses}} & ses_old}
                      | {{(RSP_W-TIMER_W){1'b0}}, {TIMER_W{s2_show_thr}} & threshold_value};

  assign rsp_load = s2_lane_op | s2_cfg;

  cfm_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (rsp_load | ~rst_n),
    .test_en (test_mode),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
      rsp_lane <= '0;
    end else begin
      rsp_data <= s2_cfg ? cfg_response : lane_response;
      rsp_lane <= s2_cfg ? 2'd0 : s2_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Defect event
  // ---------------------------------------------------------------------------
  logic defect_event;
  logic defect_clk;

  assign defect_event = sweep_active & (loc_new | error_ccm_new | rdi_new) & ~ack_new;

  cfm_clock_gate u_defect_gate (
    .clk     (clk),
    .en      (defect_event | ~rst_n),
    .test_en (test_mode),
    .gclk    (defect_clk)
  );

  always_ff @(posedge defect_clk) begin
    if (!rst_n) begin
      defect_data <= '0;
    end else begin
      defect_data <= {rdi_new, error_ccm_new, loc_new, s2_entry};
    end
  end

  // ---------------------------------------------------------------------------
  // Output valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid    <= 1'b0;
      rsp_cfg      <= 1'b0;
      defect_valid <= 1'b0;
    end else begin
      rsp_valid    <= rsp_load;
      rsp_cfg      <= s2_cfg;
      defect_valid <= defect_event;
    end
  end

endmodule
