// -----------------------------------------------------------------------------
// cfm_indirect.sv
// Indirect access engine and MA table clear walk
// -----------------------------------------------------------------------------
module cfm_indirect
  import cfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          walk_done,
  input  logic                          axi_reset,

  input  logic                          cmd_valid,
  input  logic [IND_SEQ_W-1:0]          cmd_seq,
  input  logic [1:0]                    cmd_op,
  input  logic [2:0]                    cmd_kind,
  input  logic [11:0]                   cmd_index,
  input  logic [127:0]                  cmd_data,
  output logic                          rsp_valid,
  output logic [IND_SEQ_W-1:0]          rsp_seq,
  output logic [127:0]                  rsp_data,
  output logic                          idle,

  output logic [LANES-1:0]              ma_hold,
  input  logic [LANES-1:0]              ma_drained,
  output logic [LANES-1:0]              ma_sel,
  output logic                          ma_ce,
  output logic                          ma_we,
  output logic [7:0]                    ma_addr,
  output logic [127:0]                  ma_wdata,
  input  logic [LANES-1:0][127:0]       ma_rdata,

  output logic                          ind_valid,
  output logic [2:0]                    ind_bank,
  output logic [CFG_W-C_ENTRY-1:0]       ind_cfg,
  input  logic                          ind_grant,
  input  logic                          ind_rsp_valid,
  input  logic [127:0]                  ind_rsp_data
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // Two stages match the scheduler's own, so the engine leaves reset on the
  // same edge as the scheduler and every bank.
  logic [1:0] reset_q;
  logic       local_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], rst_n};
  end

  assign local_rst_n = reset_q[1];

  // walk_done from the spine centre
  logic walk_done_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      walk_done_q <= 1'b0;
    end else begin
      walk_done_q <= walk_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Command from the register file
  // ---------------------------------------------------------------------------
  // The command's valid and sequence number are registered here before the
  // start decision, because the register file sits at the north end. The
  // rest of the command is held by the register file while it is valid.
  logic                 cmd_valid_q;
  logic [IND_SEQ_W-1:0] cmd_seq_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_seq_q   <= '0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_seq_q   <= cmd_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Command sequencing
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ST_WALK,
    ST_IDLE,
    ST_MA_HOLD,
    ST_MA_READ,
    ST_MA_MERGE,
    ST_MA_WRITE,
    ST_BANK_REQUEST,
    ST_BANK_WAIT
  } state_t;

  state_t                 state_q;
  logic [IND_SEQ_W-1:0]   seq_q;
  logic                   drop_q;
  logic                   read_q;
  logic [1:0]             lane_q;
  logic [1:0]             entry_q;
  logic [2:0]             op_q;
  logic                   idle_q;
  logic                   rsp_valid_q;
  logic [IND_SEQ_W-1:0]   rsp_seq_q;
  logic                   start;
  logic                   start_ma;
  logic                   finish;
  logic                   ma_capture;
  logic                   bank_capture;
  logic [2:0]             new_op;
  logic [LANES-1:0]       hold_q;
  logic [LANES-1:0]       sel_q;
  logic                   ce_q;
  logic                   we_q;
  logic [7:0]             addr_q;
  logic                   walk_last;

  assign start = state_q == ST_IDLE
               & walk_done_q
               & cmd_valid_q
               & cmd_seq_q != rsp_seq_q
               & ~axi_reset;

  assign start_ma     = start & cmd_kind == KIND_MA;
  assign ma_capture   = state_q == ST_MA_MERGE;
  assign bank_capture = state_q == ST_BANK_WAIT & ind_rsp_valid;
  assign finish       = (ma_capture & read_q) | state_q == ST_MA_WRITE | bank_capture;
  assign walk_last    = ce_q & addr_q == 8'(WALK_ROWS - 1);

  // bank operation of the command
  always_comb begin
    new_op = CFG_READ_CNT;
    case (cmd_kind)
      KIND_COUNTER:   new_op = cmd_op == IND_WRITE ? CFG_WRITE_CNT : CFG_READ_CNT;
      KIND_SESSION:   new_op = cmd_op == IND_WRITE ? CFG_WRITE_SES
                             : cmd_op == IND_ACK   ? CFG_ACK_SES : CFG_READ_SES;
      KIND_THRESHOLD: new_op = cmd_op == IND_WRITE ? CFG_WRITE_THR : CFG_READ_THR;
      default:        new_op = CFG_READ_CNT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      state_q <= ST_WALK;
    end else begin
      case (state_q)
        ST_WALK:         if (walk_last) state_q <= ST_IDLE;
        ST_IDLE:         if (start_ma) state_q <= ST_MA_HOLD;
                         else if (start) state_q <= ST_BANK_REQUEST;
        ST_MA_HOLD:      if (ma_drained[lane_q]) state_q <= ST_MA_READ;
        ST_MA_READ:      state_q <= ST_MA_MERGE;
        ST_MA_MERGE:     if (read_q) state_q <= ST_IDLE;
                         else state_q <= ST_MA_WRITE;
        ST_MA_WRITE:     state_q <= ST_IDLE;
        ST_BANK_REQUEST: if (ind_grant) state_q <= ST_BANK_WAIT;
        ST_BANK_WAIT:    if (ind_rsp_valid) state_q <= ST_IDLE;
        default:         state_q <= ST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seq_q   <= cmd_seq_q;
      read_q  <= cmd_op == IND_READ;
      lane_q  <= cmd_index[11:10];
      entry_q <= cmd_index[1:0];
      op_q    <= new_op;
    end
  end

  // A result is dropped if the aclk domain was in reset at any time during
  // the command, because the slave that asked for it no longer waits.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drop_q <= 1'b0;
    end else if (start) begin
      drop_q <= 1'b0;
    end else if (axi_reset) begin
      drop_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_seq_q   <= '0;
    end else if (finish && !drop_q && !axi_reset) begin
      rsp_valid_q <= 1'b1;
      rsp_seq_q   <= seq_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      idle_q <= 1'b1;
    end else if (start) begin
      idle_q <= 1'b0;
    end else if (finish) begin
      idle_q <= 1'b1;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_seq   = rsp_seq_q;
  assign idle      = idle_q;

  // ---------------------------------------------------------------------------
  // Data word
  // ---------------------------------------------------------------------------
  // The one register carries the write data to the bank or MA macro and then
  // the read result back to the register file. It is zero during the clear
  // walk, which writes it to the MA macros.
  logic [127:0] data_q;
  logic [127:0] lane_row;
  logic [127:0] merged_row;
  logic [31:0]  read_entry;
  logic [127:0] result_mask;
  logic         data_enable;
  logic         data_clk;

  // The lane's row is picked by a one-hot copy of the lane for each word, so
  // no select net reaches more than one word of the four macros. Synthesis
  // keeps registers named *_copy_q apart.
  logic [3:0][LANES-1:0] lane_copy_q;

  always_ff @(posedge clk) begin
    if (start) begin
      lane_copy_q <= {4{LANES'(1) << cmd_index[11:10]}};
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [LANES-1:0][31:0] term;
    logic [31:0]            word_row;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign term[l] = ma_rdata[l][32*word +: 32] & {32{lane_copy_q[word][l]}};
    end

    always_comb begin
      word_row = '0;
      for (int l = 0; l < LANES; l++) begin
        word_row = word_row | term[l];
      end
    end

    assign lane_row[32*word +: 32] = word_row;
  end

  assign read_entry = lane_row[32*entry_q +: 32];

  always_comb begin
    merged_row = lane_row;
    for (int word = 0; word < 4; word++) begin
      if (entry_q == 2'(word)) merged_row[32*word +: 32] = data_q[31:0];
    end
  end

  always_comb begin
    case (op_q)
      CFG_READ_SES: result_mask = {64'd0, {64{1'b1}}};
      CFG_READ_THR: result_mask = {100'd0, {TIMER_W{1'b1}}};
      default:      result_mask = {128{1'b1}};
    endcase
  end

  assign data_enable = ~local_rst_n | start | ma_capture | (bank_capture & read_q);

  cfm_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (test_mode),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!local_rst_n) begin
      data_q <= '0;
    end else if (start) begin
      data_q <= cmd_data;
    end else if (ma_capture) begin
      data_q <= read_q ? {96'd0, read_entry} : merged_row;
    end else if (bank_capture && read_q) begin
      data_q <= ind_rsp_data & result_mask;
    end
  end

  assign rsp_data = data_q;

  // ---------------------------------------------------------------------------
  // MA macro port
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      hold_q <= '0;
      sel_q  <= '0;
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= '0;
    end else begin
      case (state_q)
        ST_WALK: begin
          sel_q  <= {LANES{~walk_last}};
          ce_q   <= ~walk_last;
          we_q   <= ~walk_last;
          addr_q <= ce_q ? addr_q + 1'b1 : 8'd0;
        end
        ST_IDLE: begin
          if (start_ma) begin
            hold_q[cmd_index[11:10]] <= 1'b1;
            addr_q                   <= cmd_index[9:2];
          end
        end
        ST_MA_HOLD: begin
          if (ma_drained[lane_q]) begin
            sel_q[lane_q] <= 1'b1;
            ce_q          <= 1'b1;
          end
        end
        ST_MA_READ: begin
          ce_q <= 1'b0;
        end
        ST_MA_MERGE: begin
          ce_q <= ~read_q;
          we_q <= ~read_q;
          if (read_q) begin
            hold_q <= '0;
            sel_q  <= '0;
          end
        end
        default: begin
          hold_q <= '0;
          sel_q  <= '0;
          ce_q   <= 1'b0;
          we_q   <= 1'b0;
        end
      endcase
    end
  end

  assign ma_hold  = hold_q;
  assign ma_sel   = sel_q;
  assign ma_ce    = ce_q;
  assign ma_we    = we_q;
  assign ma_addr  = addr_q;
  assign ma_wdata = data_q;

  // ---------------------------------------------------------------------------
  // Bank access request
  // ---------------------------------------------------------------------------
  logic       ind_valid_q;
  logic [2:0] ind_bank_q;
  logic [8:0] ind_entry_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ind_valid_q <= 1'b0;
    end else if (start && !start_ma) begin
      ind_valid_q <= 1'b1;
    end else if (ind_grant) begin
      ind_valid_q <= 1'b0;
    end
  end

  // a threshold index names the bank in [5:3] and the interval code in [2:0]
  always_ff @(posedge clk) begin
    if (start && !start_ma) begin
      ind_bank_q  <= cmd_kind == KIND_THRESHOLD ? cmd_index[5:3] : cmd_index[11:9];
      ind_entry_q <= cmd_kind == KIND_THRESHOLD ? {6'd0, cmd_index[2:0]} : cmd_index[8:0];
    end
  end

  assign ind_valid = ind_valid_q;
  assign ind_bank  = ind_bank_q;
  assign ind_cfg   = {data_q, op_q, ind_entry_q};

endmodule
