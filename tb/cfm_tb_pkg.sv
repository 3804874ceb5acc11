// -----------------------------------------------------------------------------
// cfm_tb_pkg.sv
// Testbench reference model of endpoints and classification
// -----------------------------------------------------------------------------
package cfm_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int BANKS        = 8;
  localparam int MEPS         = 4096;
  localparam int HANDLES      = 1024;
  localparam int BANK_ENTRIES = 512;

  localparam int LATENCY_UNCONTENDED = 11;
  localparam int SLOT_TO_PORT        = 5;
  localparam int TICKS               = 128;
  localparam int SWEEP_SLOT          = 64;
  localparam int SWEEP_LENGTH        = 65536;
  localparam int WALK_END_TICK       = 260;
  localparam int FIRST_VISIT_TICK    = 320;
  localparam int RST_MIN_CLK         = 16;
  localparam int ARESET_MIN_ACLK     = 8;

  // ---------------------------------------------------------------------------
  // Descriptor codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CLASS_DATA  = 2'd0;
  localparam logic [1:0] CLASS_CFM   = 2'd1;
  localparam logic [1:0] CLASS_OTHER = 2'd2;

  localparam logic [7:0] OP_CCM = 8'd1;
  localparam logic [7:0] OP_LBR = 8'd2;
  localparam logic [7:0] OP_LBM = 8'd3;
  localparam logic [7:0] OP_LTR = 8'd4;
  localparam logic [7:0] OP_LTM = 8'd5;
  localparam logic [7:0] OP_LMR = 8'd42;
  localparam logic [7:0] OP_LMM = 8'd43;

  localparam logic [1:0] ACT_FORWARD   = 2'd0;
  localparam logic [1:0] ACT_INTERCEPT = 2'd1;
  localparam logic [1:0] ACT_DROP      = 2'd2;
  localparam logic [1:0] ACT_COPY      = 2'd3;

  localparam int F_SEQ_ERROR  = 0;
  localparam int F_ERROR_CCM  = 1;
  localparam int F_LOC        = 2;
  localparam int F_RDI        = 3;
  localparam int F_LEVEL      = 4;
  localparam int F_NO_MEP     = 5;
  localparam int F_MIP_HIT    = 6;
  localparam int F_INVALID    = 7;
  localparam int F_BANK_ERROR = 8;
  localparam int F_MEP_RX     = 9;

  // ---------------------------------------------------------------------------
  // Registers and indirect commands
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IND_ADDR     = 12'h008;
  localparam logic [11:0] REG_IND_CMD      = 12'h00C;
  localparam logic [11:0] REG_IND_DATA0    = 12'h010;
  localparam logic [11:0] REG_IND_DATA1    = 12'h014;
  localparam logic [11:0] REG_IND_DATA2    = 12'h018;
  localparam logic [11:0] REG_IND_DATA3    = 12'h01C;
  localparam logic [11:0] REG_IRQ_PENDING  = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h024;
  localparam logic [11:0] REG_DEFECT_FIRST = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4346_4D31;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_READY      = 2;
  localparam int ST_ERROR      = 3;

  localparam int KIND_MA        = 0;
  localparam int KIND_COUNTER   = 1;
  localparam int KIND_SESSION   = 2;
  localparam int KIND_THRESHOLD = 3;

  localparam int CMD_READ  = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_ACK   = 2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // ---------------------------------------------------------------------------
  // Field layouts
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] lm;
    logic [31:0] seq;
    logic        dir;
    logic [7:0]  opcode;
    logic [2:0]  level;
    logic [1:0]  eth_class;
    logic [9:0]  handle;
  } descriptor_t;

  typedef struct packed {
    logic [9:0]  flags;
    logic [11:0] mep;
    logic [31:0] seq;
    logic [31:0] rxfcl;
    logic [31:0] txfcl;
    logic [1:0]  action;
    logic [7:0]  tag;
  } response_t;

  typedef struct packed {
    logic [6:0]  spare;
    logic [7:0]  mip_mask;
    logic        up;
    logic [2:0]  mep_level;
    logic [11:0] mep;
    logic        mep_valid;
  } ma_entry_t;

  typedef struct packed {
    logic [31:0] rx_seq;
    logic [31:0] tx_seq;
    logic [31:0] rxfcl;
    logic [31:0] txfcl;
  } counter_t;

  typedef struct packed {
    logic [15:0] spare;
    logic        ack;
    logic        rdi;
    logic        error_ccm;
    logic        loc;
    logic [27:0] timer;
    logic [2:0]  interval;
    logic [12:0] rmep;
  } session_t;

  typedef enum logic [2:0] {
    OPER_DATA_RX = 3'd0,
    OPER_DATA_TX = 3'd1,
    OPER_CCM_RX  = 3'd2,
    OPER_CCM_TX  = 3'd3,
    OPER_LM_READ = 3'd4,
    OPER_LANE    = 3'd7
  } oper_t;

  typedef struct packed {
    logic        lane_only;
    oper_t       oper;
    logic [1:0]  action;
    logic [9:0]  flags;
    logic [11:0] mep;
  } outcome_t;

  typedef logic [27:0] threshold_row_t [8];

  function automatic logic [27:0] default_threshold(int code);
    case (code)
      1:       return 28'd201;
      2:       return 28'd601;
      3:       return 28'd6009;
      4:       return 28'd60082;
      5:       return 28'd600815;
      6:       return 28'd3604889;
      7:       return 28'd36048890;
      default: return 28'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  function automatic outcome_t classify(descriptor_t descriptor, ma_entry_t entry);
    outcome_t outcome;
    logic     rx;
    logic     cfm;

    rx  = descriptor.dir ~^ entry.up;
    cfm = descriptor.eth_class == CLASS_CFM;

    outcome           = '0;
    outcome.lane_only = 1'b1;
    outcome.oper      = OPER_LANE;
    outcome.action    = ACT_FORWARD;

    if (entry.mep_valid) begin
      outcome.mep              = entry.mep;
      outcome.flags[F_MEP_RX]  = rx;
    end else begin
      outcome.flags[F_NO_MEP]  = 1'b1;
      outcome.flags[F_INVALID] = entry.mip_mask == 8'd0;
    end

    if (descriptor.eth_class[1]) begin
      outcome.action = ACT_FORWARD;
    end else if (!entry.mep_valid) begin
      if (cfm && entry.mip_mask[descriptor.level] && (descriptor.opcode == OP_LBM || descriptor.opcode == OP_LTM)) begin
        outcome.action           = ACT_COPY;
        outcome.flags[F_MIP_HIT] = 1'b1;
      end
    end else if (!cfm || descriptor.level > entry.mep_level) begin
      outcome.lane_only = 1'b0;
      outcome.oper      = rx ? OPER_DATA_RX : OPER_DATA_TX;
    end else if (descriptor.level < entry.mep_level) begin
      outcome.action         = ACT_DROP;
      outcome.flags[F_LEVEL] = 1'b1;
    end else if (descriptor.opcode == OP_CCM) begin
      outcome.lane_only = 1'b0;
      outcome.oper      = rx ? OPER_CCM_RX : OPER_CCM_TX;
      outcome.action    = rx ? ACT_INTERCEPT : ACT_FORWARD;
    end else if (descriptor.opcode == OP_LMM || descriptor.opcode == OP_LMR) begin
      outcome.lane_only = 1'b0;
      outcome.oper      = OPER_LM_READ;
      outcome.action    = rx ? ACT_INTERCEPT : ACT_FORWARD;
    end else begin
      outcome.action = rx ? ACT_COPY : ACT_FORWARD;
    end

    return outcome;
  endfunction

  function automatic response_t lane_response(outcome_t outcome, descriptor_t descriptor);
    response_t response;
    response        = '0;
    response.tag    = descriptor.tag;
    response.action = outcome.action;
    response.mep    = outcome.mep;
    response.flags  = outcome.flags;
    return response;
  endfunction

  // ---------------------------------------------------------------------------
  // Endpoint updates
  // ---------------------------------------------------------------------------
  function automatic logic rises(session_t prior, session_t after);
    return (!prior.loc && after.loc) || (!prior.error_ccm && after.error_ccm) || (!prior.rdi && after.rdi);
  endfunction

  // An acknowledge names the defects that software has been shown, as
  // DEFECT_FIRST's [14:12] (rdi, error_ccm, loc). It sets ack only if every
  // defect set at its slot is among them, and otherwise leaves ack as it is.
  function automatic session_t acknowledge(session_t session, logic [2:0] seen);
    if (!((session.loc && !seen[0]) || (session.error_ccm && !seen[1]) || (session.rdi && !seen[2])))
      session.ack = 1'b1;
    return session;
  endfunction

  function automatic response_t bank_update(outcome_t outcome, descriptor_t descriptor,
                                            inout counter_t counter, inout session_t session);
    response_t   response;
    session_t    prior;
    logic        rx;
    logic [31:0] seq_before;

    rx         = outcome.flags[F_MEP_RX];
    seq_before = rx ? counter.rx_seq : counter.tx_seq;
    prior     = session;
    response   = '0;

    case (outcome.oper)
      OPER_DATA_RX: counter.rxfcl  = counter.rxfcl + 32'd1;
      OPER_DATA_TX: counter.txfcl  = counter.txfcl + 32'd1;
      OPER_CCM_TX:  counter.tx_seq = counter.tx_seq + 32'd1;
      OPER_CCM_RX: begin
        response.flags[F_SEQ_ERROR] = descriptor.seq != counter.rx_seq;
        counter.rx_seq              = descriptor.seq + 32'd1;
        if (session.interval != 3'd0) begin
          if (descriptor.lm[12:0] == session.rmep && descriptor.lm[15:13] == session.interval) begin
            session.timer     = '0;
            session.loc       = 1'b0;
            session.error_ccm = 1'b0;
            session.rdi       = descriptor.lm[16];
          end else begin
            session.error_ccm = 1'b1;
          end
          if (rises(prior, session))
            session.ack = 1'b0;
        end
      end
      default: ;
    endcase

    response.tag              = descriptor.tag;
    response.action           = outcome.action;
    response.txfcl            = counter.txfcl;
    response.rxfcl            = counter.rxfcl;
    response.seq              = seq_before;
    response.mep              = outcome.mep;
    response.flags            = response.flags | outcome.flags;
    response.flags[F_LOC]       = session.loc;
    response.flags[F_ERROR_CCM] = session.error_ccm;
    response.flags[F_RDI]       = session.rdi;
    return response;
  endfunction

  // A visit sets loc at or above the threshold, which only differs from an
  // exact match when software lowers a threshold under a running timer.
  function automatic session_t sweep_visit(session_t session, logic [27:0] threshold, output logic fired);
    session_t prior;
    prior = session;
    fired  = 1'b0;
    if (session.interval == 3'd0)
      return session;
    if (session.timer != '1)
      session.timer = session.timer + 28'd1;
    if (session.timer >= threshold)
      session.loc = 1'b1;
    if (rises(prior, session))
      session.ack = 1'b0;
    fired = (session.loc || session.error_ccm || session.rdi) && !session.ack;
    return session;
  endfunction

  // ---------------------------------------------------------------------------
  // Endpoint with open orderings
  // ---------------------------------------------------------------------------
  // A sweeper visit and an indirect command take effect at a slot that the
  // ports do not show. Each stays open over a window, and every ordering that
  // agrees with the responses seen so far is kept until one is proved.

  localparam int EV_SWEEP    = 0;
  localparam int EV_INDIRECT = 1;

  localparam int IND_WRITE_COUNTER = 0;
  localparam int IND_WRITE_SESSION = 1;
  localparam int IND_ACK           = 2;
  localparam int IND_READ_COUNTER  = 3;
  localparam int IND_READ_SESSION  = 4;

  localparam int MAX_ORDERINGS = 96;

  typedef struct packed {
    counter_t   counter;
    session_t   session;
    logic [1:0] applied;
    logic       fired;
    logic [2:0] fired_flags;
    logic       snap_valid;
    counter_t   snap_counter;
    session_t   snap_session;
  } ordering_t;

  class cfm_endpoint;
    int unsigned mep;
    ordering_t   orderings [$];
    logic        sweep_open;
    longint      visit;
    logic        command_open;
    int          command_op;
    counter_t    command_counter;
    session_t    command_session;
    logic [2:0]  command_seen;
    int          overflow;

    function new(int unsigned index, longint visit_window);
      ordering_t start;
      start        = '0;
      mep          = index;
      visit        = visit_window;
      sweep_open   = 1'b0;
      command_open = 1'b0;
      command_op   = 0;
      command_seen = '0;
      overflow     = 0;
      orderings.push_back(start);
    endfunction

    function automatic void add(ref ordering_t list [$], input ordering_t ordering);
      foreach (list[i])
        if (list[i] == ordering)
          return;
      if (list.size() >= MAX_ORDERINGS) begin
        overflow++;
        return;
      end
      list.push_back(ordering);
    endfunction

    function automatic ordering_t apply_event(ordering_t ordering, int which, logic [27:0] threshold [8]);
      logic fired;
      if (which == EV_SWEEP) begin
        ordering.session     = sweep_visit(ordering.session, threshold[ordering.session.interval], fired);
        ordering.fired       = fired;
        ordering.fired_flags = {ordering.session.rdi, ordering.session.error_ccm, ordering.session.loc};
        ordering.applied[0]  = 1'b1;
      end else begin
        case (command_op)
          IND_WRITE_COUNTER: ordering.counter     = command_counter;
          IND_WRITE_SESSION: ordering.session     = command_session;
          IND_ACK:           ordering.session     = acknowledge(ordering.session, command_seen);
          default: begin
            ordering.snap_valid   = 1'b1;
            ordering.snap_counter = ordering.counter;
            ordering.snap_session = ordering.session;
          end
        endcase
        ordering.applied[1] = 1'b1;
      end
      return ordering;
    endfunction

    // Every open event may take effect ahead of the next operation
    function automatic void branch(logic [27:0] threshold [8]);
      ordering_t list [$];
      int        count;
      list = orderings;
      for (int pass = 0; pass < 2; pass++) begin
        count = list.size();
        for (int i = 0; i < count; i++) begin
          if (sweep_open && !list[i].applied[0])
            add(list, apply_event(list[i], EV_SWEEP, threshold));
          if (command_open && !list[i].applied[1])
            add(list, apply_event(list[i], EV_INDIRECT, threshold));
        end
      end
      orderings = list;
    endfunction

    // Returns 1 when some ordering gives exactly this response
    function automatic logic operate(outcome_t outcome, descriptor_t descriptor, response_t actual,
                                     logic [27:0] threshold [8], output response_t expected);
      ordering_t kept [$];
      ordering_t ordering;
      response_t predicted;
      branch(threshold);
      foreach (orderings[i]) begin
        ordering  = orderings[i];
        predicted = bank_update(outcome, descriptor, ordering.counter, ordering.session);
        if (i == 0 || predicted == actual)
          expected = predicted;
        if (predicted == actual)
          add(kept, ordering);
      end
      if (kept.size() == 0) begin
        ordering = orderings[0];
        void'(bank_update(outcome, descriptor, ordering.counter, ordering.session));
        orderings.delete();
        orderings.push_back(ordering);
        return 1'b0;
      end
      orderings = kept;
      return 1'b1;
    endfunction

    function automatic void open_indirect(int op, counter_t counter, session_t session, logic [2:0] seen = '0);
      command_open    = 1'b1;
      command_op      = op;
      command_counter = counter;
      command_session = session;
      command_seen    = seen;
    endfunction

    // mode 0 forces the command in, 1 keeps both outcomes, 2 takes it out
    function automatic void close_indirect(int mode, logic [27:0] threshold [8]);
      ordering_t list [$];
      ordering_t ordering;
      if (!command_open)
        return;
      branch(threshold);
      foreach (orderings[i]) begin
        ordering = orderings[i];
        if (mode == 2 && ordering.applied[1])
          continue;
        if (mode == 0 && !ordering.applied[1])
          ordering = apply_event(ordering, EV_INDIRECT, threshold);
        if (mode != 0 && !ordering.applied[1])
          ordering.snap_valid = 1'b0;
        ordering.applied[1] = 1'b0;
        add(list, ordering);
      end
      orderings    = list;
      command_open = 1'b0;
    endfunction

    function automatic ordering_t without_snapshot(ordering_t ordering);
      ordering.snap_valid   = 1'b0;
      ordering.snap_counter = '0;
      ordering.snap_session = '0;
      return ordering;
    endfunction

    // Returns 1 when some ordering read exactly this value
    function automatic logic check_read(int op, counter_t counter, session_t session,
                                        output counter_t expected_counter, output session_t expected_session);
      ordering_t list [$];
      logic      match;
      expected_counter = orderings[0].snap_counter;
      expected_session = orderings[0].snap_session;
      foreach (orderings[i]) begin
        match = op == IND_READ_COUNTER ? orderings[i].snap_counter == counter
                                       : orderings[i].snap_session == session;
        if (orderings[i].snap_valid && match)
          add(list, without_snapshot(orderings[i]));
      end
      if (list.size() == 0) begin
        discard_read();
        return 1'b0;
      end
      orderings = list;
      return 1'b1;
    endfunction

    function automatic void discard_read();
      ordering_t list [$];
      foreach (orderings[i])
        add(list, without_snapshot(orderings[i]));
      orderings = list;
    endfunction

    // Returns 0 for no event, 1 for an event, 2 when the orderings disagree
    function automatic int close_sweep(logic [27:0] threshold [8], output logic [2:0] flags);
      ordering_t list [$];
      ordering_t ordering;
      int        fired_count;
      sweep_open = 1'b1;
      branch(threshold);
      fired_count = 0;
      flags       = '0;
      foreach (orderings[i]) begin
        ordering = orderings[i];
        if (!ordering.applied[0])
          ordering = apply_event(ordering, EV_SWEEP, threshold);
        if (ordering.fired) begin
          fired_count++;
          flags = ordering.fired_flags;
        end
        ordering.applied[0]  = 1'b0;
        ordering.fired       = 1'b0;
        ordering.fired_flags = '0;
        add(list, ordering);
      end
      fired_count = fired_count == 0 ? 0 : (fired_count == orderings.size() ? 1 : 2);
      orderings   = list;
      sweep_open  = 1'b0;
      visit       = visit + SWEEP_LENGTH;
      return fired_count;
    endfunction

    function automatic string describe();
      string text;
      text = $sformatf("%0d orderings, visit %0d%s%s", orderings.size(), visit, sweep_open ? " open" : "",
                       command_open ? $sformatf(", command %0d open", command_op) : "");
      foreach (orderings[i])
        text = {text, $sformatf("\n    counter %032h session %016h", orderings[i].counter, orderings[i].session)};
      return text;
    endfunction

  endclass

endpackage
