// -----------------------------------------------------------------------------
// cfm_bank_tb.sv
// Bank partition driven alone at its ports
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cfm_bank_tb
  import cfm_tb_pkg::*;
(
  input  logic clk,
  input  logic start,
  output logic done,
  output int   errors
);

  // ===========================================================================
  // Port layouts and timing
  // ===========================================================================
  typedef struct packed {
    logic        rdi;
    logic [2:0]  interval;
    logic [12:0] rmep;
    logic [31:0] seq;
    logic        mep_rx;
    logic [1:0]  action;
    logic [7:0]  tag;
    logic [2:0]  op;
    logic [8:0]  entry;
    logic [4:0]  slot;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   op;
    logic [8:0]   entry;
    logic [4:0]   slot;
  } access_t;

  typedef struct {
    logic         cfg;
    logic [1:0]   lane;
    logic [127:0] data;
    longint       issued;
  } expected_t;

  localparam int ENTRIES     = 512;
  localparam int QUEUE_DEPTH = 8;
  localparam int SLOT_RANGE  = 32;
  localparam int LATE_FROM   = 17;
  localparam int LEAD_MAX    = 15;
  localparam int WALK_TICKS  = 256;
  localparam int RESET_CLK   = RST_MIN_CLK;
  localparam int MAX_PRINTED = 30;

  // The slot's read edge is E7 and the response register loads at E9, so
  // the response is on the port in the third cycle after the slot's cycle.
  localparam int RESPONSE_DELAY = 3;

  localparam logic [2:0] ACC_READ_COUNTER  = 3'd0;
  localparam logic [2:0] ACC_WRITE_COUNTER = 3'd1;
  localparam logic [2:0] ACC_READ_SESSION  = 3'd2;
  localparam logic [2:0] ACC_WRITE_SESSION = 3'd3;
  localparam logic [2:0] ACC_ACK_SESSION   = 3'd4;
  localparam logic [2:0] ACC_READ_LIMIT    = 3'd5;
  localparam logic [2:0] ACC_WRITE_LIMIT   = 3'd6;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // ===========================================================================
  // Bank under test
  // ===========================================================================
  logic         rst_n    = 1'b0;
  logic         req_valid [LANES];
  logic [76:0]  req_data  [LANES];
  logic         cfg_valid = 1'b0;
  logic [144:0] cfg_data  = '0;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [1:0]   rsp_lane;
  logic         rsp_cfg;
  logic         defect_valid;
  logic [11:0]  defect_data;
  logic [3:0]   scan_out;

  // The bank's clock runs in every run, held in reset outside this bench's
  // own run, because sign-off's power check needs a running clock in every
  // instance of the bank.
  cfm_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .req0_valid   (req_valid[0]),
    .req0_data    (req_data[0]),
    .req1_valid   (req_valid[1]),
    .req1_data    (req_data[1]),
    .req2_valid   (req_valid[2]),
    .req2_data    (req_data[2]),
    .req3_valid   (req_valid[3]),
    .req3_data    (req_data[3]),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_lane     (rsp_lane),
    .rsp_cfg      (rsp_cfg),
    .defect_valid (defect_valid),
    .defect_data  (defect_data)
  );

  // ===========================================================================
  // Reporting and random numbers
  // ===========================================================================
  initial begin
    done   = 1'b0;
    errors = 0;
  end

  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR bank cycle %0d: %s", cycle, text);
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % limit);
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  counter_t    counters   [ENTRIES];
  session_t    sessions   [ENTRIES];
  logic [27:0] thresholds [8];
  int          sweep_entry;
  request_t    queue      [LANES][$];
  logic        access_pending;
  access_t     access_head;
  logic        issued_at  [longint];
  expected_t   expect_rsp [longint];
  logic [11:0] expect_defect [longint];
  longint      first_error;

  // Outcome counts since the last reset
  int          discarded_lane;
  int          discarded_access;
  int          missed_sweeps;
  int          overflows;
  int          conflicts;
  int          granted_lane;
  int          granted_access;
  int          granted_sweep;

  // Checks made over the run
  longint      responses_checked = 0;
  longint      defects_checked   = 0;
  longint      idle_checked      = 0;
  longint      flags_checked     = 0;
  longint      acks_set          = 0;
  longint      acks_refused      = 0;

  function automatic void model_clear();
    foreach (counters[e]) begin
      counters[e] = '0;
      sessions[e] = '0;
    end
    for (int c = 0; c < 8; c++)
      thresholds[c] = default_threshold(c);
    sweep_entry = 0;
    for (int l = 0; l < LANES; l++)
      queue[l].delete();
    access_pending = 1'b0;
    access_head    = '0;
    issued_at.delete();
    expect_rsp.delete();
    expect_defect.delete();
    first_error      = NEVER;
    discarded_lane   = 0;
    discarded_access = 0;
    missed_sweeps    = 0;
    overflows        = 0;
    conflicts        = 0;
    granted_lane     = 0;
    granted_access   = 0;
    granted_sweep    = 0;
  endfunction

  function automatic int slot_wait(logic [4:0] slot, longint tick);
    return int'((32'(slot) - 32'(tick)) & (SLOT_RANGE - 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Operations in slot order
  // ---------------------------------------------------------------------------
  function automatic void lane_operation(int lane, request_t request, longint when);
    outcome_t    outcome;
    descriptor_t descriptor;
    response_t   response;
    expected_t   expected;

    outcome                 = '0;
    outcome.oper            = oper_t'(request.op);
    outcome.action          = request.action;
    outcome.mep             = {3'd0, request.entry};
    outcome.flags[F_MEP_RX] = request.mep_rx;

    descriptor     = '0;
    descriptor.tag = request.tag;
    descriptor.seq = request.seq;
    descriptor.lm  = {15'd0, request.rdi, request.interval, request.rmep};

    response = bank_update(outcome, descriptor, counters[request.entry], sessions[request.entry]);

    expected.cfg    = 1'b0;
    expected.lane   = 2'(lane);
    expected.data   = response;
    expected.issued = when;
    expect_rsp[when + RESPONSE_DELAY] = expected;
  endfunction

  function automatic void access_operation(access_t access, longint when);
    expected_t expected;
    int        entry;
    int        code;

    entry = access.entry;
    code  = access.entry[2:0];

    expected.cfg    = 1'b1;
    expected.lane   = 2'd0;
    expected.data   = '0;
    expected.issued = when;

    case (access.op)
      ACC_READ_COUNTER:  expected.data = counters[entry];
      ACC_WRITE_COUNTER: begin
        expected.data   = counters[entry];
        counters[entry] = access.data;
      end
      ACC_READ_SESSION:  expected.data = 128'(sessions[entry]);
      ACC_WRITE_SESSION: begin
        expected.data   = 128'(sessions[entry]);
        sessions[entry] = access.data[63:0];
      end
      ACC_ACK_SESSION: begin
        expected.data   = 128'(sessions[entry]);
        sessions[entry] = acknowledge(sessions[entry], access.data[14:12]);
        if (sessions[entry].ack)
          acks_set++;
        else
          acks_refused++;
      end
      ACC_READ_LIMIT:    expected.data = 128'(thresholds[code]);
      ACC_WRITE_LIMIT: begin
        expected.data    = 128'(thresholds[code]);
        thresholds[code] = access.data[27:0];
      end
      default: fail($sformatf("bench sent access op %0d", access.op));
    endcase
    expect_rsp[when + RESPONSE_DELAY] = expected;
  endfunction

  function automatic void sweep_operation(longint when);
    session_t visited;
    logic     fired;

    visited = sweep_visit(sessions[sweep_entry], thresholds[sessions[sweep_entry].interval], fired);
    sessions[sweep_entry] = visited;
    if (fired)
      expect_defect[when + RESPONSE_DELAY] = {visited.rdi, visited.error_ccm, visited.loc, 9'(sweep_entry)};
    sweep_entry = (sweep_entry + 1) % ENTRIES;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle of the bank
  // ---------------------------------------------------------------------------
  // The port belongs to the clear walk, then to the write of the operation
  // two slots back, then to the sweeper, an indirect access and lanes 0 to 3
  // in that order. Whatever is due and does not get the port is late in the
  // next cycle.
  logic     arrive_valid [LANES];
  request_t arrive_data  [LANES];
  logic     arrive_cfg_valid;
  access_t  arrive_cfg;

  function automatic void model_cycle(longint tick);
    int       pushed;
    logic     error_event;
    logic     walk_busy;
    logic     port_free;
    logic     sweep_due;
    logic     access_due;
    logic     access_late;
    logic     blocked;
    logic     lane_due  [LANES];
    logic     lane_late [LANES];
    logic     lane_pop  [LANES];
    logic     granted;

    error_event = 1'b0;

    // Arrivals
    pushed = -1;
    for (int l = 0; l < LANES; l++) begin
      if (!arrive_valid[l])
        continue;
      if (pushed >= 0) begin
        conflicts++;
        error_event = 1'b1;
        continue;
      end
      pushed = l;
      if (queue[l].size() == QUEUE_DEPTH) begin
        overflows++;
        error_event = 1'b1;
      end else begin
        queue[l].push_back(arrive_data[l]);
      end
    end
    if (arrive_cfg_valid) begin
      access_pending = 1'b1;
      access_head    = arrive_cfg;
    end

    // Due and late heads
    walk_busy   = tick < WALK_TICKS;
    port_free   = !walk_busy && !issued_at.exists(cycle - 2);
    sweep_due   = tick > WALK_TICKS && tick % TICKS == SWEEP_SLOT;
    access_due  = access_pending && slot_wait(access_head.slot, tick) == 0;
    access_late = access_pending && slot_wait(access_head.slot, tick) >= LATE_FROM;
    for (int l = 0; l < LANES; l++) begin
      lane_due[l]  = queue[l].size() > 0 && slot_wait(queue[l][0].slot, tick) == 0;
      lane_late[l] = queue[l].size() > 0 && slot_wait(queue[l][0].slot, tick) >= LATE_FROM;
      lane_pop[l]  = lane_late[l];
    end

    // Port grant
    granted = 1'b0;
    if (sweep_due) begin
      if (port_free) begin
        sweep_operation(cycle);
        granted_sweep++;
        granted = 1'b1;
      end else begin
        missed_sweeps++;
        error_event = 1'b1;
      end
    end
    if (access_due && port_free && !sweep_due) begin
      access_operation(access_head, cycle);
      granted_access++;
      granted        = 1'b1;
      access_pending = 1'b0;
    end
    blocked = !port_free || sweep_due || access_due;
    for (int l = 0; l < LANES; l++) begin
      if (lane_due[l] && !blocked) begin
        lane_operation(l, queue[l][0], cycle);
        granted_lane++;
        granted     = 1'b1;
        lane_pop[l] = 1'b1;
      end
      blocked = blocked || lane_due[l];
    end
    if (granted)
      issued_at[cycle] = 1'b1;
    if (issued_at.exists(cycle - 3))
      issued_at.delete(cycle - 3);

    // Discards
    if (access_late) begin
      access_pending = 1'b0;
      discarded_access++;
      error_event = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_late[l]) begin
        discarded_lane++;
        error_event = 1'b1;
      end
      if (lane_pop[l])
        void'(queue[l].pop_front());
    end

    if (error_event && first_error == NEVER)
      first_error = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  // An error event sets the flag for every operation that updates after it.
  // Events within a cycle of an operation's slot may land on either side.
  function automatic void check_response(expected_t expected);
    logic [127:0] actual;
    logic [127:0] wanted;
    logic         flag_known;
    logic         flag;
    string        source;

    actual = rsp_data;
    wanted = expected.data;
    if (rsp_cfg != expected.cfg) begin
      fail($sformatf("rsp_cfg is %0d for the operation of cycle %0d, expected %0d", rsp_cfg, expected.issued,
                     expected.cfg));
      return;
    end
    if (!expected.cfg) begin
      flag_known = first_error < expected.issued - 1 || first_error > expected.issued + 1;
      flag       = first_error <= expected.issued + 1;
      if (flag_known) begin
        wanted[118 + F_BANK_ERROR] = flag;
        flags_checked++;
      end else begin
        wanted[118 + F_BANK_ERROR] = actual[118 + F_BANK_ERROR];
      end
      if (rsp_lane != expected.lane)
        fail($sformatf("response of cycle %0d on lane %0d, expected lane %0d", expected.issued, rsp_lane,
                       expected.lane));
    end
    if (actual != wanted) begin
      source = expected.cfg ? "indirect" : "lane";
      fail($sformatf("%s response of cycle %0d\n  expected %032h\n  actual   %032h", source, expected.issued,
                     wanted, actual));
    end
    responses_checked++;
  endfunction

  function automatic void check_outputs(logic cleared);
    if (cleared) begin
      if (rsp_valid || defect_valid)
        fail($sformatf("rsp_valid %0d defect_valid %0d in reset", rsp_valid, defect_valid));
      return;
    end

    if (expect_rsp.exists(cycle)) begin
      if (!rsp_valid)
        fail($sformatf("no response for the operation of cycle %0d", expect_rsp[cycle].issued));
      else
        check_response(expect_rsp[cycle]);
      expect_rsp.delete(cycle);
    end else begin
      idle_checked++;
      if (rsp_valid)
        fail($sformatf("rsp_valid with no response due (rsp_cfg %0d, data %032h)", rsp_cfg, rsp_data));
    end

    if (expect_defect.exists(cycle)) begin
      if (!defect_valid)
        fail($sformatf("no defect event, expected %03h", expect_defect[cycle]));
      else if (defect_data != expect_defect[cycle])
        fail($sformatf("defect event %03h, expected %03h", defect_data, expect_defect[cycle]));
      defects_checked++;
      expect_defect.delete(cycle);
    end else if (defect_valid) begin
      fail($sformatf("defect_valid with no event due (data %03h)", defect_data));
    end
  endfunction

  // ===========================================================================
  // Cycle loop
  // ===========================================================================
  // The bank samples rst_n into a register of its own, so its logic is
  // cleared at the second edge at which rst_n is low, and its tick is 0 in
  // the cycle after the first edge at which that register reads 1.
  logic     drive_valid [LANES];
  request_t drive_data  [LANES];
  logic     drive_cfg_valid = 1'b0;
  access_t  drive_cfg       = '0;
  logic     drive_rst_n     = 1'b0;
  logic     bank_reset_n    = 1'b0;
  longint   tick            = 0;
  int       reset_cycles    = 0;
  logic     checks_on       = 1'b0;

  task automatic step();
    logic cleared;

    // Pins for the coming edge, with noise on idle data
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]    = drive_valid[l];
      req_data[l]     = drive_valid[l] ? drive_data[l] : 77'({rand32(), rand32(), rand32()});
      arrive_valid[l] = drive_valid[l];
      arrive_data[l]  = drive_data[l];
      drive_valid[l]  = 1'b0;
    end
    cfg_valid        = drive_cfg_valid;
    cfg_data         = drive_cfg_valid ? drive_cfg : 145'({rand32(), rand32(), rand32(), rand32(), rand32()});
    arrive_cfg_valid = drive_cfg_valid;
    arrive_cfg       = drive_cfg;
    drive_cfg_valid  = 1'b0;
    rst_n            = drive_rst_n;

    @(negedge clk);
    cycle++;

    // Bank reset register and tick
    cleared      = !bank_reset_n;
    bank_reset_n = rst_n;
    tick         = cleared ? 0 : tick + 1;
    if (cleared) begin
      model_clear();
      reset_cycles++;
      if (reset_cycles >= 2)
        checks_on = 1'b1;
    end else begin
      reset_cycles = 0;
    end

    if (checks_on)
      check_outputs(cleared);
    if (bank_reset_n)
      model_cycle(tick);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic until_tick(longint target);
    while (tick < target)
      step();
  endtask

  // Sets up an arrival in the cycle of tick at
  task automatic lane_at(longint at, int lane, request_t request);
    until_tick(at - 1);
    if (tick != at - 1)
      fail($sformatf("bench planned a lane %0d arrival at tick %0d, already past", lane, at));
    drive_valid[lane] = 1'b1;
    drive_data[lane]  = request;
  endtask

  task automatic access_at(longint at, access_t access);
    until_tick(at - 1);
    if (tick != at - 1)
      fail($sformatf("bench planned an indirect arrival at tick %0d, already past", at));
    drive_cfg_valid = 1'b1;
    drive_cfg       = access;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  logic [7:0] next_tag = 8'd0;

  function automatic request_t make_request(int entry, longint slot);
    request_t request;
    session_t session;
    request          = '0;
    request.slot     = 5'(slot);
    request.entry    = 9'(entry);
    request.op       = 3'(below(5));
    request.tag      = next_tag++;
    request.action   = 2'(rand32());
    request.mep_rx   = request.op == OPER_DATA_RX || request.op == OPER_CCM_RX ||
                       (request.op == OPER_LM_READ && rand32() % 2 == 0);
    request.seq      = rand32();
    request.rmep     = 13'(rand32());
    request.interval = 3'(rand32());
    request.rdi      = 1'(rand32());

    // Most received CCMs follow on and match the session
    session = sessions[entry];
    if (request.op == OPER_CCM_RX && below(4) != 0)
      request.seq = counters[entry].rx_seq;
    if (request.op == OPER_CCM_RX && below(4) != 0) begin
      request.rmep     = session.rmep;
      request.interval = session.interval;
    end
    return request;
  endfunction

  function automatic request_t data_request(int entry, longint slot);
    request_t request;
    request        = make_request(entry, slot);
    request.op     = OPER_DATA_RX;
    request.mep_rx = 1'b1;
    return request;
  endfunction

  function automatic access_t make_access(logic [2:0] op, int entry, longint slot, logic [127:0] data = '0);
    access_t access;
    access.slot  = 5'(slot);
    access.entry = 9'(entry);
    access.op    = op;
    access.data  = data;
    return access;
  endfunction

  // A session one visit short of loss of continuity, or a random start near
  // it with random defects
  function automatic logic [127:0] session_near_loss(int interval, logic certain);
    session_t session;
    session          = '0;
    session.rmep     = 13'(rand32());
    session.interval = 3'(interval);
    session.timer    = thresholds[interval] - 28'(1);
    session.spare    = 16'(rand32());
    if (!certain) begin
      session.timer     = session.timer - 28'(below(2));
      session.loc       = below(4) == 0;
      session.error_ccm = below(4) == 0;
      session.rdi       = below(4) == 0;
      session.ack       = below(4) == 0;
    end
    return 128'(session);
  endfunction

  function automatic access_t random_access(int entry, longint slot);
    int pick;
    int code;
    pick = below(100);
    code = 1 + below(7);
    if (pick < 20) return make_access(ACC_READ_COUNTER, entry, slot);
    if (pick < 35) return make_access(ACC_WRITE_COUNTER, entry, slot,
                                      {rand32(), rand32(), rand32(), rand32()});
    if (pick < 50) return make_access(ACC_READ_SESSION, entry, slot);
    if (pick < 70) return make_access(ACC_WRITE_SESSION, entry, slot, session_near_loss(below(4), 1'b0));
    if (pick < 80) return make_access(ACC_ACK_SESSION, entry, slot, {rand32(), rand32(), rand32(), rand32()});
    if (pick < 90) return make_access(ACC_READ_LIMIT, code, slot);
    return make_access(ACC_WRITE_LIMIT, code, slot, 128'(1 + below(4)));
  endfunction

  // ---------------------------------------------------------------------------
  // Reservations that keep the scheduler's rules
  // ---------------------------------------------------------------------------
  logic   reserved    [longint];
  longint lane_last   [LANES];
  longint lane_slots  [LANES][$];
  longint access_free = 0;

  function automatic void plan_clear();
    reserved.delete();
    for (int l = 0; l < LANES; l++) begin
      lane_last[l] = -1;
      lane_slots[l].delete();
    end
    access_free = 0;
  endfunction

  function automatic logic slot_open(longint slot);
    int phase;
    phase = int'(slot % TICKS);
    return !reserved.exists(slot) && !reserved.exists(slot + 2) &&
           phase != SWEEP_SLOT - 2 && phase != SWEEP_SLOT && phase != SWEEP_SLOT + 2;
  endfunction

  function automatic int waiting(int lane, longint at);
    int count;
    count = 0;
    foreach (lane_slots[lane][i])
      if (lane_slots[lane][i] >= at)
        count++;
    return count;
  endfunction

  // Earliest open slot from a random lead, or -1
  function automatic longint pick_slot(longint at, longint after);
    longint first;
    first = at + below(LEAD_MAX + 1);
    for (longint slot = first; slot <= at + LEAD_MAX; slot++)
      if (slot > after && slot >= WALK_END_TICK && slot_open(slot))
        return slot;
    for (longint slot = at; slot < first; slot++)
      if (slot > after && slot >= WALK_END_TICK && slot_open(slot))
        return slot;
    return -1;
  endfunction

  function automatic void reserve(longint slot);
    reserved[slot]     = 1'b1;
    reserved[slot + 2] = 1'b1;
  endfunction

  // Entries near the sweeper's position meet its visits
  function automatic int pick_entry();
    int pick;
    pick = below(10);
    if (pick < 3) return (sweep_entry + below(3)) % ENTRIES;
    if (pick < 4) return (sweep_entry + ENTRIES - 1) % ENTRIES;
    if (pick < 7) return 256 + below(4);
    return below(ENTRIES);
  endfunction

  // Offers at most one legal request for the next cycle
  function automatic void plan_legal(int percent);
    longint at;
    longint slot;
    int     lane;
    at = tick + 1;
    if (below(100) >= percent)
      return;
    if (at >= access_free && below(5) == 0) begin
      slot = pick_slot(at, -1);
      if (slot < 0)
        return;
      reserve(slot);
      access_free     = slot + RESPONSE_DELAY + 1;
      drive_cfg_valid = 1'b1;
      drive_cfg       = random_access(pick_entry(), slot);
      return;
    end
    lane = below(LANES);
    if (waiting(lane, at) >= QUEUE_DEPTH)
      return;
    slot = pick_slot(at, lane_last[lane]);
    if (slot < 0)
      return;
    reserve(slot);
    lane_last[lane] = slot;
    lane_slots[lane].push_back(slot);
    if (lane_slots[lane].size() > 2 * QUEUE_DEPTH)
      void'(lane_slots[lane].pop_front());
    drive_valid[lane] = 1'b1;
    drive_data[lane]  = make_request(pick_entry(), slot);
  endfunction

  // ===========================================================================
  // Sequences
  // ===========================================================================
  string case_name = "";

  task automatic begin_case(string name);
    case_name = name;
    $display("bank: case %s from cycle %0d", name, cycle);
  endtask

  task automatic restart(string name);
    begin_case(name);
    drive_rst_n = 1'b0;
    steps(RESET_CLK);
    drive_rst_n = 1'b1;
    plan_clear();
    until_tick(WALK_END_TICK);
  endtask

  task automatic expect_counts(int lane_discards, int access_discards, int sweeps_missed,
                               int overflow_count, int conflict_count);
    if (discarded_lane != lane_discards || discarded_access != access_discards || missed_sweeps != sweeps_missed ||
        overflows != overflow_count || conflicts != conflict_count)
      fail($sformatf("%s: model counted %0d lane and %0d indirect discards, %0d missed sweeps, %0d overflows, %0d conflicts; the case expects %0d, %0d, %0d, %0d, %0d",
                     case_name, discarded_lane, discarded_access, missed_sweeps, overflows, conflicts,
                     lane_discards, access_discards, sweeps_missed, overflow_count, conflict_count));
  endtask

  // A data request after every event of the case, whose flag shows bank_error
  task automatic probe(logic flag);
    longint slot;
    steps(LEAD_MAX + 2 * RESPONSE_DELAY);
    slot = pick_slot(tick + 1, -1);
    reserve(slot);
    lane_at(tick + 1, 0, data_request(below(ENTRIES), slot));
    until_tick(slot + RESPONSE_DELAY + 1);
    if ((first_error != NEVER) != flag)
      fail($sformatf("%s: the case was meant to %s bank_error", case_name, flag ? "set" : "leave clear"));
  endtask

  // ---------------------------------------------------------------------------
  // Legal traffic, then every touched entry read back
  // ---------------------------------------------------------------------------
  task automatic legal_traffic(int cycles, int percent);
    repeat (cycles) begin
      plan_legal(percent);
      step();
    end
    steps(LEAD_MAX + RESPONSE_DELAY + 2);
  endtask

  task automatic read_back(int entries [$]);
    longint slot;
    foreach (entries[i]) begin
      for (int op = 0; op < 2; op++) begin
        slot = pick_slot(tick + 1, -1);
        reserve(slot);
        access_at(tick + 1, make_access(op == 0 ? ACC_READ_COUNTER : ACC_READ_SESSION, entries[i], slot));
        until_tick(slot + RESPONSE_DELAY + 1);
      end
    end
    for (int code = 0; code < 8; code++) begin
      slot = pick_slot(tick + 1, -1);
      reserve(slot);
      access_at(tick + 1, make_access(ACC_READ_LIMIT, code, slot));
      until_tick(slot + RESPONSE_DELAY + 1);
    end
  endtask

  task automatic traffic_and_reset();
    int entries [$];
    int waiting_total;
    int lane;

    restart("legal traffic");
    legal_traffic(2400, 80);
    expect_counts(0, 0, 0, 0, 0);
    $display("bank: legal traffic granted %0d lane operations, %0d indirect accesses, %0d sweeps",
             granted_lane, granted_access, granted_sweep);

    entries = '{0, 1, 2, 3, 10, 255, 256, 257, 258, 259, 511};
    read_back(entries);

    // Reset in mid-traffic, with requests still offered while rst_n is low
    begin_case("reset in traffic");
    repeat (200) begin
      plan_legal(100);
      step();
    end
    waiting_total = access_pending ? 1 : 0;
    for (int l = 0; l < LANES; l++)
      waiting_total += queue[l].size();
    if (waiting_total == 0)
      fail($sformatf("%s: nothing was waiting in the bank", case_name));
    drive_rst_n = 1'b0;
    for (int i = 0; i < RESET_CLK; i++) begin
      lane = below(LANES);
      drive_valid[lane] = 1'b1;
      drive_data[lane]  = make_request(below(ENTRIES), rand32());
      if (i % 4 == 0) begin
        drive_cfg_valid = 1'b1;
        drive_cfg       = random_access(below(ENTRIES), rand32());
      end
      step();
    end
    drive_rst_n = 1'b1;
    plan_clear();

    // Requests due while the clear walk owns the port, and at its ends
    begin_case("clear walk");
    lane_at(2, 0, data_request(4, 3));
    access_at(60, make_access(ACC_READ_COUNTER, 5, 70));
    lane_at(100, 1, data_request(6, 100));
    lane_at(246, 2, data_request(7, WALK_TICKS - 1));
    lane_at(247, 3, data_request(8, WALK_TICKS));
    until_tick(WALK_END_TICK);
    expect_counts(3, 1, 0, 0, 0);

    read_back(entries);
    probe(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Port already owned when something is due
  // ---------------------------------------------------------------------------
  task automatic port_owned();
    restart("lane in a write cycle");
    lane_at(290, 0, data_request(20, 300));
    lane_at(291, 1, data_request(21, 302));
    steps(20);
    expect_counts(1, 0, 0, 0, 0);
    probe(1'b1);

    restart("indirect access in a write cycle");
    lane_at(290, 2, data_request(22, 300));
    access_at(291, make_access(ACC_READ_COUNTER, 22, 302));
    steps(20);
    expect_counts(0, 1, 0, 0, 0);
    probe(1'b1);

    // The sweeper's first slot (tick 320) falls on a write, so entry 0 is
    // visited at the next slot instead and its defect comes one period late.
    restart("sweeper in a write cycle");
    access_at(270, make_access(ACC_WRITE_SESSION, 0, 280, session_near_loss(1, 1'b1)));
    access_at(290, make_access(ACC_WRITE_SESSION, 1, 300, session_near_loss(1, 1'b1)));
    lane_at(310, 3, data_request(0, 2 * TICKS + SWEEP_SLOT - 2));
    until_tick(3 * TICKS + SWEEP_SLOT + RESPONSE_DELAY + 2);
    expect_counts(0, 0, 1, 0, 0);
    if (granted_sweep != 1 || sweep_entry != 1)
      fail($sformatf("%s: %0d visits, next entry %0d", case_name, granted_sweep, sweep_entry));
    probe(1'b1);

    restart("lane and indirect access in the sweeper's slot");
    lane_at(3 * TICKS + SWEEP_SLOT - 10, 1, data_request(30, 3 * TICKS + SWEEP_SLOT));
    access_at(4 * TICKS + SWEEP_SLOT - 5, make_access(ACC_READ_SESSION, 31, 4 * TICKS + SWEEP_SLOT));
    until_tick(4 * TICKS + SWEEP_SLOT + 8);
    expect_counts(1, 1, 0, 0, 0);
    probe(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Two sources due in one slot, and two lanes in one cycle
  // ---------------------------------------------------------------------------
  task automatic same_slot();
    request_t first;
    request_t second;

    restart("same slot");
    access_at(290, make_access(ACC_READ_COUNTER, 40, 300));
    lane_at(291, 0, data_request(41, 300));
    lane_at(300, 3, data_request(42, 310));
    lane_at(301, 2, data_request(43, 310));
    steps(20);
    expect_counts(2, 0, 0, 0, 0);
    if (granted_access != 1 || granted_lane != 1)
      fail($sformatf("%s: %0d accesses and %0d lane operations granted", case_name, granted_access, granted_lane));
    probe(1'b1);

    restart("two lanes in one cycle");
    first  = data_request(44, 300);
    second = data_request(45, 301);
    until_tick(289);
    drive_valid[1] = 1'b1;
    drive_data[1]  = first;
    drive_valid[3] = 1'b1;
    drive_data[3]  = second;
    steps(20);
    expect_counts(0, 0, 0, 0, 1);
    if (granted_lane != 1)
      fail($sformatf("%s: %0d lane operations granted", case_name, granted_lane));
    probe(1'b1);

    // A head discarded behind a lost slot takes the entry after it along
    restart("queue behind a lost slot");
    lane_at(290, 0, data_request(46, 300));
    lane_at(291, 0, data_request(47, 301));
    access_at(292, make_access(ACC_READ_COUNTER, 48, 300));
    steps(20);
    expect_counts(2, 0, 0, 0, 0);
    probe(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Slots that have passed on arrival, and a full queue
  // ---------------------------------------------------------------------------
  task automatic passed_slots();
    longint at;

    // Leads of 0 and 16 are still in time
    restart("leads 0 and 16");
    lane_at(270, 0, data_request(50, 270));
    lane_at(271, 1, data_request(51, 287));
    access_at(275, make_access(ACC_READ_COUNTER, 51, 291));
    until_tick(300);
    expect_counts(0, 0, 0, 0, 0);
    probe(1'b0);

    restart("lane slots passed");
    at = 300;
    for (int wait_ticks = LATE_FROM; wait_ticks < SLOT_RANGE; wait_ticks++) begin
      lane_at(at, wait_ticks % LANES, data_request(52, at + wait_ticks));
      at++;
    end
    until_tick(at + SLOT_RANGE + RESPONSE_DELAY);
    expect_counts(SLOT_RANGE - LATE_FROM, 0, 0, 0, 0);
    probe(1'b1);

    restart("indirect slots passed");
    at = 300;
    for (int wait_ticks = LATE_FROM; wait_ticks < SLOT_RANGE; wait_ticks++) begin
      access_at(at, make_access(ACC_READ_COUNTER, 53, at + wait_ticks));
      at++;
    end
    until_tick(at + SLOT_RANGE + RESPONSE_DELAY);
    expect_counts(0, SLOT_RANGE - LATE_FROM, 0, 0, 0);
    probe(1'b1);

    // Eight waiting requests fill lane 2's queue, so the next two are dropped
    restart("full queue");
    at = 290;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      lane_at(at + i, 2, data_request(54 + i, at + 9 + 4 * (i / 2) + i % 2));
    lane_at(at + QUEUE_DEPTH, 2, data_request(62, at + QUEUE_DEPTH + 16));
    lane_at(at + QUEUE_DEPTH + 1, 2, data_request(63, at + QUEUE_DEPTH + 16));
    until_tick(at + 40);
    expect_counts(0, 0, 0, 2, 0);
    if (granted_lane != QUEUE_DEPTH)
      fail($sformatf("%s: %0d of %0d lane operations granted", case_name, granted_lane, QUEUE_DEPTH));
    probe(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back slots on one entry from every source
  // ---------------------------------------------------------------------------
  task automatic back_to_back();
    logic [127:0] counter;

    // Indirect write, lane operations and indirect read on one counter entry
    restart("back to back");
    counter = {rand32(), rand32(), rand32(), rand32()};
    access_at(262, make_access(ACC_WRITE_LIMIT, 1, 268, 128'(3)));
    access_at(272, make_access(ACC_WRITE_SESSION, 0, 280, session_near_loss(1, 1'b1)));
    access_at(284, make_access(ACC_WRITE_COUNTER, 70, 290, counter));
    lane_at(285, 0, make_request(70, 291));
    lane_at(286, 1, make_request(70, 294));
    lane_at(287, 2, make_request(70, 295));
    access_at(298, make_access(ACC_READ_COUNTER, 70, 298));
    lane_at(299, 3, make_request(70, 299));

    // Lane operation one slot ahead of the visit to its entry (tick 320, entry 0)
    lane_at(312, 0, make_request(0, 2 * TICKS + SWEEP_SLOT - 1));

    // Acknowledge and read ahead of lane operations on one session
    access_at(332, make_access(ACC_WRITE_SESSION, 300, 340, session_near_loss(2, 1'b0)));
    access_at(345, make_access(ACC_ACK_SESSION, 300, 350, 128'(32'h0000_4000)));
    lane_at(346, 2, make_request(300, 351));
    access_at(355, make_access(ACC_READ_SESSION, 300, 360));
    lane_at(356, 3, make_request(300, 361));

    // Threshold raised one slot before the visit that reads it (tick 448, entry 1)
    access_at(400, make_access(ACC_WRITE_SESSION, 1, 410, session_near_loss(4, 1'b1)));
    access_at(440, make_access(ACC_WRITE_LIMIT, 4, 3 * TICKS + SWEEP_SLOT - 1, 128'(28'hFFF_FFFF)));
    access_at(451, make_access(ACC_READ_LIMIT, 4, 451));

    // Lane operation one slot after the visit to its entry (tick 576, entry 2)
    access_at(540, make_access(ACC_WRITE_SESSION, 2, 550, session_near_loss(1, 1'b1)));
    lane_at(570, 1, make_request(2, 4 * TICKS + SWEEP_SLOT + 1));
    until_tick(4 * TICKS + SWEEP_SLOT + 12);

    expect_counts(0, 0, 0, 0, 0);
    if (granted_sweep != 3)
      fail($sformatf("%s: %0d visits, expected 3", case_name, granted_sweep));
    probe(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledges against the defects named in their data
  // ---------------------------------------------------------------------------
  // Entry 1 holds loc and error_ccm and is acknowledged with loc alone, so its
  // visit at tick 448 still sends the event, and a second acknowledge naming
  // both sets ack. Entry 2 holds loc and is acknowledged with all three, so its
  // visit at 576 sends nothing. Entry 3 holds loc and is acknowledged with every
  // data bit set but [14:12], so its visit at 704 sends the event.
  task automatic acknowledge_masks();
    session_t session;
    longint   events_before;

    restart("acknowledge against named defects");
    events_before     = defects_checked;
    session           = '0;
    session.rmep      = 13'd321;
    session.interval  = 3'd1;
    session.loc       = 1'b1;
    session.error_ccm = 1'b1;
    access_at(270, make_access(ACC_WRITE_SESSION, 1, 280, 128'(session)));
    access_at(290, make_access(ACC_ACK_SESSION, 1, 300, 128'(32'h0000_1000)));
    access_at(305, make_access(ACC_READ_SESSION, 1, 310));
    session.error_ccm = 1'b0;
    access_at(325, make_access(ACC_WRITE_SESSION, 2, 330, 128'(session)));
    access_at(335, make_access(ACC_ACK_SESSION, 2, 340, 128'(32'h0000_7000)));
    access_at(345, make_access(ACC_WRITE_SESSION, 3, 350, 128'(session)));
    access_at(355, make_access(ACC_ACK_SESSION, 3, 360, ~128'(32'h0000_7000)));
    access_at(365, make_access(ACC_READ_SESSION, 3, 370));

    // After entry 1's event, both named
    access_at(460, make_access(ACC_ACK_SESSION, 1, 470, 128'(32'h0000_3000)));
    access_at(475, make_access(ACC_READ_SESSION, 1, 480));
    access_at(485, make_access(ACC_READ_SESSION, 2, 490));
    until_tick(5 * TICKS + SWEEP_SLOT + RESPONSE_DELAY + 2);

    expect_counts(0, 0, 0, 0, 0);
    if (defects_checked - events_before != 2)
      fail($sformatf("%s: %0d defect events, expected 2 (entries 1 and 3)", case_name,
                     defects_checked - events_before));
    if (!sessions[1].ack || !sessions[2].ack || sessions[3].ack)
      fail($sformatf("%s: model holds ack %0d %0d %0d for entries 1 to 3, expected 1 1 0", case_name,
                     sessions[1].ack, sessions[2].ack, sessions[3].ack));
    probe(1'b0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]   = 1'b0;
      req_data[l]    = '0;
      drive_valid[l] = 1'b0;
      drive_data[l]  = '0;
    end
    model_clear();
    plan_clear();

    wait (start);
    @(negedge clk);

    traffic_and_reset();
    port_owned();
    same_slot();
    passed_slots();
    back_to_back();
    acknowledge_masks();

    $display("bank: %0d responses, %0d defect events, %0d bank_error flags and %0d idle cycles checked",
             responses_checked, defects_checked, flags_checked, idle_checked);
    $display("bank: %0d acknowledges left ack set, %0d left it clear", acks_set, acks_refused);
    if (responses_checked == 0 || defects_checked == 0 || flags_checked == 0 || idle_checked == 0)
      fail("a kind of check was never made");
    done = 1'b1;
  end

endmodule
