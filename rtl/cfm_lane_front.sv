// -----------------------------------------------------------------------------
// cfm_lane_front.sv
// Lane input, MA lookup, classifier and elastic buffer
// -----------------------------------------------------------------------------
module cfm_lane_front
  import cfm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arst_n,
  input  logic              test_mode,
  input  logic              req_valid,
  output logic              req_ready,
  // verilator lint_off UNUSEDSIGNAL
  // The loss-measurement bits [31:17] are not read.
  input  logic [DESC_W-1:0] req_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              walk_done,
  input  logic              ma_hold,
  output logic              ma_drained,
  output logic              lookup_ce,
  output logic [7:0]        lookup_addr,
  input  logic [127:0]      lookup_rdata,
  output logic              head_valid,
  output logic [HEAD_W-1:0] head_data,
  output logic [BANKS-1:0]  head_bank,
  input  logic              head_pop
);

  localparam int FIFO_DEPTH = ELASTIC_DEPTH - 2;
  localparam int COUNT_W    = $clog2(ELASTIC_DEPTH + 1);
  localparam int FLIGHT_W   = $clog2(ELASTIC_DEPTH + 5);
  localparam int FLAGS_W    = RSP_W - R_FLAGS;
  localparam int ENTRY_W    = HEAD_W + BANKS;

  // ---------------------------------------------------------------------------
  // Input register (E0)
  // ---------------------------------------------------------------------------
  logic        accept;
  logic        ready_q;
  logic        e0_valid;
  logic [9:0]  e0_handle;
  logic [1:0]  e0_class;
  logic [2:0]  e0_level;
  logic [7:0]  e0_opcode;
  logic        e0_dir;
  logic [31:0] e0_seq;
  logic [16:0] e0_lm;
  logic [7:0]  e0_tag;

  // The unit's own logic reads the ready register, never the gated output,
  // so the asynchronous pin reaches no register here (see Ready below).
  assign accept = req_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= accept;
    end
  end

  // Data follows ready alone, so the valid input reaches only e0_valid and
  // the ready register.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      e0_handle <= req_data[D_HANDLE +: 10];
      e0_class  <= req_data[D_CLASS +: 2];
      e0_level  <= req_data[D_LEVEL +: 3];
      e0_opcode <= req_data[D_OPCODE +: 8];
      e0_dir    <= req_data[D_DIR];
      e0_seq    <= req_data[D_SEQ +: 32];
      e0_lm     <= req_data[D_LM +: 17];
      e0_tag    <= req_data[D_TAG +: 8];
    end
  end

  // MA read at E1
  assign lookup_ce   = e0_valid;
  assign lookup_addr = e0_handle[9:2];

  // ---------------------------------------------------------------------------
  // Descriptor decode beside the MA read (E1)
  // ---------------------------------------------------------------------------
  logic [7:0] level_match;
  logic [7:0] level_above;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      level_match[k] = e0_level == 3'(k);
      level_above[k] = 3'(k) > e0_level;
    end
  end

  logic        e1_valid;
  logic [3:0]  e1_word;
  logic        e1_other;
  logic        e1_data;
  logic        e1_cfm;
  logic        e1_ccm;
  logic        e1_mip_op;
  logic        e1_lm_op;
  logic        e1_dir;
  logic [7:0]  e1_level_match;
  logic [7:0]  e1_level_above;
  logic [31:0] e1_seq;
  logic [16:0] e1_lm;
  logic [7:0]  e1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      e1_word        <= 4'b0001 << e0_handle[1:0];
      e1_other       <= e0_class[1];
      e1_data        <= e0_class == CLASS_DATA;
      e1_cfm         <= e0_class == CLASS_CFM;
      e1_ccm         <= e0_opcode == OPC_CCM;
      e1_mip_op      <= (e0_opcode == OPC_LBM) || (e0_opcode == OPC_LTM);
      e1_lm_op       <= (e0_opcode == OPC_LMM) || (e0_opcode == OPC_LMR);
      e1_dir         <= e0_dir;
      e1_level_match <= level_match;
      e1_level_above <= level_above;
      e1_seq         <= e0_seq;
      e1_lm          <= e0_lm;
      e1_tag         <= e0_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry register (E2)
  // ---------------------------------------------------------------------------
  // The macro output is defined only in the cycle after a read, so the
  // selected entry is captured at every descriptor.
  logic [31:0] ma_entry;
  logic        e2_valid;
  logic [31:0] entry;
  logic        e2_other;
  logic        e2_data;
  logic        e2_cfm;
  logic        e2_ccm;
  logic        e2_mip_op;
  logic        e2_lm_op;
  logic        e2_dir;
  logic [7:0]  e2_level_match;
  logic [7:0]  e2_level_above;
  logic [31:0] e2_seq;
  logic [16:0] e2_lm;
  logic [7:0]  e2_tag;

  always_comb begin
    ma_entry = '0;
    for (int k = 0; k < 4; k++) begin
      ma_entry = ma_entry | (lookup_rdata[32 * k +: 32] & {32{e1_word[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      entry          <= ma_entry;
      e2_other       <= e1_other;
      e2_data        <= e1_data;
      e2_cfm         <= e1_cfm;
      e2_ccm         <= e1_ccm;
      e2_mip_op      <= e1_mip_op;
      e2_lm_op       <= e1_lm_op;
      e2_dir         <= e1_dir;
      e2_level_match <= e1_level_match;
      e2_level_above <= e1_level_above;
      e2_seq         <= e1_seq;
      e2_lm          <= e1_lm;
      e2_tag         <= e1_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Classifier (E3)
  // ---------------------------------------------------------------------------

  logic        mep_valid;
  logic [11:0] mep;
  logic [2:0]  mep_level;
  logic        mep_up;
  logic [7:0]  mip_mask;

  assign mep_valid = entry[MA_VALID];
  assign mep       = entry[MA_MEP +: 12];
  assign mep_level = entry[MA_LEVEL +: 3];
  assign mep_up    = entry[MA_UP];
  assign mip_mask  = entry[MA_MIP +: 8];

  logic level_at;
  logic level_below;
  logic level_over;
  logic receive;
  logic mip_hit;
  logic mip_none;

  assign level_at    = e2_level_match[mep_level];
  assign level_below = e2_level_above[mep_level];
  assign level_over  = !level_at && !level_below;
  assign receive     = e2_dir ~^ mep_up;
  assign mip_hit     = |(mip_mask & e2_level_match);
  assign mip_none    = !(|mip_mask);

  // rows of the classification table
  logic row_mip_copy;
  logic row_data;
  logic row_level_drop;
  logic row_ccm;
  logic row_lm;
  logic row_other_op;
  logic mep_at_level;

  assign mep_at_level   = !e2_other && mep_valid && e2_cfm && level_at;
  assign row_mip_copy   = !e2_other && !mep_valid && e2_cfm && e2_mip_op && mip_hit;
  assign row_data       = !e2_other && mep_valid && (e2_data || (e2_cfm && level_over));
  assign row_level_drop = !e2_other && mep_valid && e2_cfm && level_below;
  assign row_ccm        = mep_at_level && e2_ccm;
  assign row_lm         = mep_at_level && e2_lm_op;
  assign row_other_op   = mep_at_level && !e2_ccm && !e2_lm_op;

  logic               lane_only;
  logic [1:0]         action;
  logic [2:0]         operation;
  logic [FLAGS_W-1:0] flags;

  assign lane_only = !(row_data || row_ccm || row_lm);

  always_comb begin
    action = ACT_FORWARD;
    if (row_mip_copy || (row_other_op && receive)) begin
      action = ACT_COPY_CPU;
    end else if (row_level_drop) begin
      action = ACT_DROP;
    end else if ((row_ccm || row_lm) && receive) begin
      action = ACT_INTERCEPT;
    end
  end

  always_comb begin
    operation = receive ? OP_DATA_RX : OP_DATA_TX;
    if (row_ccm) begin
      operation = receive ? OP_CCM_RX : OP_CCM_TX;
    end else if (row_lm) begin
      operation = OP_LM_READ;
    end
  end

  always_comb begin
    flags              = '0;
    flags[F_LEVEL]     = row_level_drop;
    flags[F_NO_MEP]    = !mep_valid;
    flags[F_MIP_HIT]   = row_mip_copy;
    flags[F_INVALID]   = !mep_valid && mip_none;
    flags[F_MEP_RX]    = mep_valid && receive;
  end

  logic [HEAD_W-1:0]  classified;
  logic [BANKS-1:0]   classified_bank;
  logic [ENTRY_W-1:0] classified_entry;

  always_comb begin
    classified                       = '0;
    classified[H_LANE_ONLY]          = lane_only;
    classified[H_BANK +: 3]          = mep[11:9] & {3{mep_valid}};
    classified[H_ENTRY +: 9]         = mep[8:0] & {9{mep_valid}};
    classified[H_OP +: 3]            = operation;
    classified[H_TAG +: 8]           = e2_tag;
    classified[H_ACTION +: 2]        = action;
    classified[H_MEP_RX]             = mep_valid && receive;
    classified[H_SEQ +: 32]          = e2_seq;
    classified[H_RMEP +: 13]         = e2_lm[12:0];
    classified[H_INTERVAL +: 3]      = e2_lm[15:13];
    classified[H_RDI]                = e2_lm[16];
    classified[H_FLAGS +: FLAGS_W]   = flags;
  end

  assign classified_bank  = BANKS'(1) << classified[H_BANK +: 3];
  assign classified_entry = {classified_bank, classified};

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------
  // The ELASTIC_DEPTH entries are two head registers and a ring behind them.
  // The scheduler reads the current head while the other head holds the next
  // entry, so a pop only turns the current pointer, and the wide heads load
  // from registered state alone. A classified request lands straight in a
  // free head when the ring is empty, so the head is the E3 register of an
  // uncontended descriptor. Each entry also carries the bank decoded to
  // one-hot.
  //
  // The pointer has copies, one for the fields that the scheduler's grant
  // reads and one for each group of 32 entry bits, so that no copy drives
  // more than one group of output muxes. Synthesis keeps registers named
  // *_copy_q apart.
  localparam int COPIES = (ENTRY_W + 31) / 32;

  logic [1:0]                         slot_valid_q;
  logic [1:0][ENTRY_W-1:0]            slot_q;
  logic                               current_q;
  logic                               control_copy_q;
  logic [COPIES-1:0]                  data_copy_q;
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0]              fifo_write_ring;
  logic [FIFO_DEPTH-1:0]              fifo_read_ring;
  logic [COUNT_W-1:0]                 fifo_count;

  logic               fifo_empty;
  logic               slot_free;
  logic               target;
  logic               fill;
  logic [1:0]         slot_fill;
  logic               pop;
  logic               fifo_take;
  logic               fifo_put;
  logic [ENTRY_W-1:0] fifo_head;
  logic [ENTRY_W-1:0] head_next;
  logic [ENTRY_W-1:0] head_entry;

  assign fifo_empty = fifo_count == '0;
  assign slot_free  = !(slot_valid_q[0] && slot_valid_q[1]);
  assign target     = slot_valid_q[current_q] ? !current_q : current_q;
  assign fill       = slot_free && (e2_valid || !fifo_empty);
  assign slot_fill  = {fill && target, fill && !target};
  assign pop        = head_pop && slot_valid_q[current_q];
  assign fifo_take  = fill && !fifo_empty;
  assign fifo_put   = e2_valid && (!slot_free || !fifo_empty);

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head = fifo_head | (fifo_data[i] & {ENTRY_W{fifo_read_ring[i]}});
    end
  end

  assign head_next = fifo_empty ? classified_entry : fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q    <= '0;
      current_q       <= 1'b0;
      control_copy_q  <= 1'b0;
      data_copy_q     <= '0;
      fifo_count      <= '0;
      fifo_write_ring <= FIFO_DEPTH'(1);
      fifo_read_ring  <= FIFO_DEPTH'(1);
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (slot_fill[j]) begin
          slot_valid_q[j] <= 1'b1;
        end else if (pop && current_q == 1'(j)) begin
          slot_valid_q[j] <= 1'b0;
        end
      end
      current_q      <= current_q ^ pop;
      control_copy_q <= control_copy_q ^ pop;
      data_copy_q    <= data_copy_q ^ {COPIES{pop}};
      fifo_count     <= fifo_count + COUNT_W'(fifo_put) - COUNT_W'(fifo_take);
      if (fifo_put) begin
        fifo_write_ring <= {fifo_write_ring[FIFO_DEPTH-2:0], fifo_write_ring[FIFO_DEPTH-1]};
      end
      if (fifo_take) begin
        fifo_read_ring <= {fifo_read_ring[FIFO_DEPTH-2:0], fifo_read_ring[FIFO_DEPTH-1]};
      end
    end
  end

  // head entries, gated
  for (genvar j = 0; j < 2; j++) begin : g_slot
    logic slot_clock;

    cfm_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_fill[j] || !rst_n),
      .test_en (test_mode),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q[j] <= head_next;
    end
  end

  // ring entries, gated
  //
  // Every arriving request is written at the write position, and the
  // position moves on only when the request stays in the ring. The entry
  // there is always free when a request arrives, because ready leaves room
  // for every request in flight, so head_pop stays off the gate enables.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    cfm_clock_gate u_entry_gate (
      .clk     (clk),
      .en      ((e2_valid && fifo_write_ring[i]) || !rst_n),
      .test_en (test_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= classified_entry;
    end

    assign fifo_data[i] = entry_q;
  end

  // current head
  always_comb begin
    for (int k = 0; k < ENTRY_W; k++) begin
      head_entry[k] = data_copy_q[k / 32] ? slot_q[1][k] : slot_q[0][k];
    end
    head_entry[H_LANE_ONLY]           = control_copy_q ? slot_q[1][H_LANE_ONLY] : slot_q[0][H_LANE_ONLY];
    head_entry[H_FLAGS + F_NO_MEP]    = control_copy_q ? slot_q[1][H_FLAGS + F_NO_MEP] : slot_q[0][H_FLAGS + F_NO_MEP];
    head_entry[HEAD_W +: BANKS]       = control_copy_q ? slot_q[1][HEAD_W +: BANKS] : slot_q[0][HEAD_W +: BANKS];
  end

  assign head_valid = control_copy_q ? slot_valid_q[1] : slot_valid_q[0];
  assign head_data  = head_entry[HEAD_W-1:0];
  assign head_bank  = head_entry[HEAD_W +: BANKS];

  // ---------------------------------------------------------------------------
  // Ready and MA drain
  // ---------------------------------------------------------------------------
  // Ready at the next edge needs room for E0, E1, E2, the request landing
  // now, the one accepted now and one more. A pop in this cycle is not counted,
  // so head_pop stays off this path.
  logic [FLIGHT_W-1:0] in_flight;
  logic                room_after_accept;
  logic                room_without_accept;
  logic                ready_next;
  logic                drained_q;

  assign in_flight = FLIGHT_W'(slot_valid_q[0]) + FLIGHT_W'(slot_valid_q[1]) + FLIGHT_W'(fifo_count) + FLIGHT_W'(e0_valid) + FLIGHT_W'(e1_valid) + FLIGHT_W'(e2_valid);
  assign room_after_accept   = in_flight + FLIGHT_W'(2) <= FLIGHT_W'(ELASTIC_DEPTH);
  assign room_without_accept = in_flight + FLIGHT_W'(1) <= FLIGHT_W'(ELASTIC_DEPTH);
  assign ready_next = rst_n && walk_done && !ma_hold && (accept ? room_after_accept : room_without_accept);

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // The synchronous reset reaches this unit several edges after the pin
  // falls, so the pin itself holds the ready output low until then. The
  // register is 0 long before the pin is released (minimum reset length).
  // Only the output is gated: between the pin's fall and the synchronous
  // reset the register may still take a request that the sender has not
  // seen taken, and that request is cleared in E0 to E2 by the synchronous
  // reset before it reaches the head registers, so no response leaves for it.
  assign req_ready = ready_q & arst_n;

  // E0 and E1 are empty and no transfer can start at this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= ma_hold && !ready_q && !e0_valid && !e1_valid;
    end
  end

  assign ma_drained = drained_q;

endmodule
