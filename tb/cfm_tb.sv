// -----------------------------------------------------------------------------
// cfm_tb.sv
// Self-checking top-level testbench of cfm_top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cfm_tb;

  import cfm_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam int     VISIT_TOL     = 6;
  localparam int     IRQ_TOL       = 48;
  localparam int     AXI_TIMEOUT   = 4000;
  localparam int     DRAIN_TIMEOUT = 4000;
  localparam int     MAX_PRINTED   = 40;
  localparam int     IRQ_RESET_CLK = 10;
  localparam longint NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  // Lane ready is first seen high in the cycle of tick 261, one after the
  // walk ends, so the sweeper slot lies one cycle earlier than tick 260 gives.
  localparam int     SWEEP_SKEW    = -1;

  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    quarter_ns;
  string  test_name;
  int     seed;
  longint watchdog_cycles;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================
  logic         clk     = 1'b0;
  logic         aclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         aresetn = 1'b0;

  logic         req_valid [LANES];
  logic         req_ready [LANES];
  logic [95:0]  req_data  [LANES];
  logic         rsp_valid [LANES];
  logic [127:0] rsp_data  [LANES];

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic [8:0]   scan_out;

  longint       cycle = 0;

  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns    = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns     = period_ns - high_ns;
    quarter_ns = low_ns / 2.0;
    forever begin
      #(low_ns);
      clk  = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk  = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  cfm_top dut (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .lane0_req_valid (req_valid[0]),
    .lane0_req_ready (req_ready[0]),
    .lane0_req_data  (req_data[0]),
    .lane0_rsp_valid (rsp_valid[0]),
    .lane0_rsp_data  (rsp_data[0]),
    .lane1_req_valid (req_valid[1]),
    .lane1_req_ready (req_ready[1]),
    .lane1_req_data  (req_data[1]),
    .lane1_rsp_valid (rsp_valid[1]),
    .lane1_rsp_data  (rsp_data[1]),
    .lane2_req_valid (req_valid[2]),
    .lane2_req_ready (req_ready[2]),
    .lane2_req_data  (req_data[2]),
    .lane2_rsp_valid (rsp_valid[2]),
    .lane2_rsp_data  (rsp_data[2]),
    .lane3_req_valid (req_valid[3]),
    .lane3_req_ready (req_ready[3]),
    .lane3_req_data  (req_data[3]),
    .lane3_rsp_valid (rsp_valid[3]),
    .lane3_rsp_data  (rsp_data[3]),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // Bank partition driven alone, for test=bank
  logic bank_start = 1'b0;
  logic bank_done;
  int   bank_errors;

  cfm_bank_tb u_bank_bench (
    .clk    (clk),
    .start  (bank_start),
    .done   (bank_done),
    .errors (bank_errors)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == MAX_PRINTED)
      $display("ERROR further errors are counted and not printed");
  endfunction

  function automatic string show_response(response_t response);
    return $sformatf("tag %02h action %0d txfcl %08h rxfcl %08h seq %08h mep %03h flags %03h",
                     response.tag, response.action, response.txfcl, response.rxfcl,
                     response.seq, response.mep, response.flags);
  endfunction

  function automatic string show_descriptor(descriptor_t descriptor);
    return $sformatf("handle %03h class %0d level %0d opcode %0d dir %0d seq %08h lm %08h tag %02h",
                     descriptor.handle, descriptor.eth_class, descriptor.level, descriptor.opcode, descriptor.dir,
                     descriptor.seq, descriptor.lm, descriptor.tag);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  logic [31:0] random_state = 32'h1234_5678;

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
  // Model state
  // ===========================================================================
  logic [31:0] ma_model     [LANES][HANDLES];
  logic [27:0] thresholds   [BANKS][8];
  cfm_endpoint endpoints    [int];
  bit          enabled_meps [int];

  int          core_epoch     = 0;
  logic        calibrated     = 1'b0;
  longint      walk_window    = 0;
  longint      release_window = 0;
  longint      assert_window  = 0;
  longint      grace_end      = NEVER;
  logic        in_core_reset  = 1'b1;
  logic        waiting_ready  = 1'b0;
  logic        monitor_on     = 1'b0;

  // MA writes in progress, one per lane at most
  logic        ma_open        [LANES];
  logic [9:0]  ma_open_handle [LANES];
  logic [31:0] ma_open_value  [LANES];
  longint      ma_max_old     [LANES];
  longint      ma_min_new     [LANES];

  // Defect interrupt model
  logic [7:0]  irq_pending_model = '0;
  logic [7:0]  irq_enable_model  = '0;
  logic [31:0] irq_first_model  [BANKS];
  longint      irq_event_window [BANKS];
  logic [7:0]  irq_unsure        = '0;
  longint      irq_quiet_until   = 0;

  function automatic void model_reset();
    foreach (ma_model[l, h])
      ma_model[l][h] = '0;
    foreach (thresholds[b, c])
      thresholds[b][c] = default_threshold(c);
    endpoints.delete();
    enabled_meps.delete();
    for (int l = 0; l < LANES; l++) begin
      ma_open[l]    = 1'b0;
      ma_max_old[l] = -1;
      ma_min_new[l] = NEVER;
    end
  endfunction

  function automatic longint first_visit(int mep);
    longint visit;
    if (!calibrated)
      return NEVER;
    visit = walk_window + (FIRST_VISIT_TICK - WALK_END_TICK) + SWEEP_SKEW + longint'(TICKS) * (mep % BANK_ENTRIES);
    while (visit + VISIT_TOL < cycle - SLOT_TO_PORT)
      visit = visit + SWEEP_LENGTH;
    return visit;
  endfunction

  // The visit goes through a variable because Verilator passes 0 for a
  // function call written directly in the constructor's arguments.
  function automatic cfm_endpoint endpoint(int mep);
    longint visit;
    if (!endpoints.exists(mep)) begin
      visit          = first_visit(mep);
      endpoints[mep] = new(mep, visit);
    end
    else if (endpoints[mep].visit == NEVER && calibrated)
      endpoints[mep].visit = first_visit(mep);
    return endpoints[mep];
  endfunction

  function automatic void irq_event(int bank, int mep, logic [2:0] flags, longint when);
    if (!irq_pending_model[bank])
      irq_first_model[bank] = {17'd0, flags, mep[11:0]};
    irq_pending_model[bank] = 1'b1;
    irq_event_window[bank]  = when;
  endfunction

  // Close every visit that lies fully before slot
  function automatic void sync_endpoint(cfm_endpoint model, longint slot);
    int         bank;
    int         verdict;
    longint     when;
    logic [2:0] flags;
    bank = model.mep / BANK_ENTRIES;
    while (model.visit != NEVER && model.visit + VISIT_TOL < slot) begin
      when    = model.visit;
      verdict = model.close_sweep(thresholds[bank], flags);
      if (verdict == 1)
        irq_event(bank, model.mep, flags, when);
      else if (verdict == 2)
        irq_unsure[bank] = 1'b1;
    end
    if (model.visit != NEVER && model.visit - VISIT_TOL <= slot)
      model.sweep_open = 1'b1;
    if (model.overflow > 0) begin
      fail($sformatf("scoreboard of MEP %03h holds too many orderings", model.mep));
      model.overflow = 0;
    end
  endfunction

  function automatic void sync_enabled(longint slot);
    foreach (enabled_meps[mep])
      sync_endpoint(endpoint(mep), slot);
  endfunction

  // Banks whose defect state may still change around now
  function automatic logic [7:0] irq_settle();
    logic [7:0] unsure;
    sync_enabled(cycle - SLOT_TO_PORT);
    unsure = irq_unsure;
    foreach (enabled_meps[mep]) begin
      if (endpoints[mep].visit != NEVER && endpoints[mep].visit - VISIT_TOL < cycle + IRQ_TOL)
        unsure[mep / BANK_ENTRIES] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++)
      if (irq_pending_model[b] && irq_event_window[b] + IRQ_TOL > cycle)
        unsure[b] = 1'b1;
    return unsure;
  endfunction

  // ===========================================================================
  // Lane drivers and monitors
  // ===========================================================================
  typedef struct {
    logic        gap;
    int          cycles;
    descriptor_t descriptor;
  } lane_item_t;

  typedef struct {
    descriptor_t descriptor;
    longint      accept_window;
    longint      order;
    outcome_t    outcome_old;
    outcome_t    outcome_new;
    logic        ambiguous;
  } inflight_t;

  lane_item_t  lane_queue [LANES][$];
  inflight_t   inflight   [LANES][$];
  logic        offering   [LANES];
  descriptor_t offered    [LANES];
  int          gap_left   [LANES];
  logic [7:0]  next_tag   [LANES];
  logic        tag_busy   [LANES][256];
  longint      lane_order [LANES];

  longint      accepted_total   = 0;
  longint      answered_total   = 0;
  longint      dropped_total    = 0;
  longint      stall_longest    = 0;
  int          latency_min      = 1000;
  int          latency_max      = 0;
  int          lookups_old      = 0;
  int          lookups_new      = 0;
  logic        ready_rise_error = 1'b0;
  longint      accepted_lane    [LANES];
  longint      stall_run        [LANES];
  int          lane_latency_min [LANES];
  int          lane_latency_max [LANES];
  logic        mep_answered     [MEPS];
  longint      behind_bank_op   = 0;

  // Last response of each lane, which the data port holds between responses
  logic         rsp_seen        [LANES];
  logic [127:0] rsp_last        [LANES];
  longint       rsp_hold_checks = 0;

  // Latency by target and arrival phase
  logic        record_latency = 1'b0;
  int          current_target = -1;
  int          target_of_tag  [LANES][256];
  int          bank_latency   [BANKS][TICKS];
  int          lane_latency   [4][TICKS];

  function automatic void lanes_init();
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]        = 1'b0;
      req_data[l]         = '0;
      offering[l]         = 1'b0;
      offered[l]          = '0;
      gap_left[l]         = 0;
      next_tag[l]         = 8'(l * 64);
      lane_order[l]       = 0;
      accepted_lane[l]    = 0;
      stall_run[l]        = 0;
      lane_latency_min[l] = 1000;
      lane_latency_max[l] = 0;
      rsp_seen[l]         = 1'b0;
      rsp_last[l]         = '0;
      lane_queue[l].delete();
      inflight[l].delete();
      for (int t = 0; t < 256; t++) begin
        tag_busy[l][t]      = 1'b0;
        target_of_tag[l][t] = -1;
      end
    end
    foreach (bank_latency[b, p])
      bank_latency[b][p] = -1;
    foreach (mep_answered[m])
      mep_answered[m] = 1'b0;
    foreach (lane_latency[t, p])
      lane_latency[t][p] = -1;
  endfunction

  function automatic void drive_lane(int lane);
    lane_item_t item;
    int         tag;
    if (offering[lane])
      return;
    if (gap_left[lane] > 0) begin
      gap_left[lane]--;
      req_valid[lane] = 1'b0;
      return;
    end
    req_valid[lane] = 1'b0;
    if (lane_queue[lane].size() == 0)
      return;
    if (lane_queue[lane][0].gap) begin
      item           = lane_queue[lane].pop_front();
      gap_left[lane] = item.cycles - 1;
      return;
    end
    tag = -1;
    for (int step = 0; step < 256; step++) begin
      if (!tag_busy[lane][8'(next_tag[lane] + step)]) begin
        tag = 8'(next_tag[lane] + step);
        break;
      end
    end
    if (tag < 0)
      return;
    item                     = lane_queue[lane].pop_front();
    item.descriptor.tag      = 8'(tag);
    next_tag[lane]           = 8'(tag + 1);
    offered[lane]            = item.descriptor;
    offering[lane]           = 1'b1;
    req_data[lane]           = item.descriptor;
    req_valid[lane]          = 1'b1;
    target_of_tag[lane][tag] = current_target;
  endfunction

  function automatic void accept(int lane);
    inflight_t entry;
    ma_entry_t entry_old;
    ma_entry_t entry_new;
    entry.descriptor    = offered[lane];
    entry.accept_window = cycle;
    entry.order         = lane_order[lane]++;
    entry_old           = ma_model[lane][entry.descriptor.handle];
    entry.outcome_old   = classify(entry.descriptor, entry_old);
    entry.outcome_new   = entry.outcome_old;
    entry.ambiguous     = 1'b0;
    if (ma_open[lane] && ma_open_handle[lane] == entry.descriptor.handle) begin
      entry_new         = ma_open_value[lane];
      entry.outcome_new = classify(entry.descriptor, entry_new);
      entry.ambiguous   = entry.outcome_new != entry.outcome_old;
    end
    if (entry.outcome_old.lane_only && !entry.outcome_old.flags[F_NO_MEP] && !entry.ambiguous)
      foreach (inflight[lane][i])
        if (!inflight[lane][i].outcome_old.lane_only && !inflight[lane][i].ambiguous &&
            inflight[lane][i].outcome_old.mep == entry.outcome_old.mep) begin
          behind_bank_op++;
          break;
        end
    inflight[lane].push_back(entry);
    tag_busy[lane][entry.descriptor.tag] = 1'b1;
    offering[lane]                       = 1'b0;
    accepted_total++;
    accepted_lane[lane]++;
  endfunction

  function automatic logic try_outcome(int lane, inflight_t entry, outcome_t outcome,
                                       response_t actual, output response_t expected);
    cfm_endpoint model;
    ordering_t   saved [$];
    logic        ok;
    if (outcome.lane_only) begin
      expected = lane_response(outcome, entry.descriptor);
      return expected == actual;
    end
    model = endpoint(outcome.mep);
    sync_endpoint(model, cycle - SLOT_TO_PORT);
    saved = model.orderings;
    ok    = model.operate(outcome, entry.descriptor, actual, thresholds[outcome.mep / BANK_ENTRIES], expected);
    if (!ok)
      model.orderings = saved;
    return ok;
  endfunction

  function automatic string operation_name(outcome_t outcome);
    string name;
    name = outcome.lane_only ? "lane-only" : "bank";
    return name;
  endfunction

  function automatic void respond(int lane, response_t actual);
    inflight_t   entry;
    response_t   expected;
    response_t   expected_new;
    outcome_t    used;
    int          index;
    int          latency;
    int          phase;
    logic        old_ok;
    logic        new_ok;
    cfm_endpoint model;

    index = -1;
    foreach (inflight[lane][i])
      if (inflight[lane][i].descriptor.tag == actual.tag) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("lane %0d response matches no accepted descriptor: %s", lane, show_response(actual)));
      return;
    end
    entry = inflight[lane][index];
    inflight[lane].delete(index);
    tag_busy[lane][actual.tag] = 1'b0;
    answered_total++;

    latency = int'(cycle - entry.accept_window - 1);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < lane_latency_min[lane]) lane_latency_min[lane] = latency;
    if (latency > lane_latency_max[lane]) lane_latency_max[lane] = latency;
    if (latency < LATENCY_UNCONTENDED)
      fail($sformatf("lane %0d tag %02h answered after %0d cycles, below %0d",
                     lane, actual.tag, latency, LATENCY_UNCONTENDED));

    // Content against the scoreboard
    used   = entry.outcome_old;
    old_ok = try_outcome(lane, entry, entry.outcome_old, actual, expected);
    new_ok = 1'b0;
    if (!old_ok && entry.ambiguous) begin
      new_ok = try_outcome(lane, entry, entry.outcome_new, actual, expected_new);
      used   = entry.outcome_new;
    end
    if (!old_ok && !new_ok) begin
      fail($sformatf("lane %0d response differs from the model\n  descriptor %s\n  expected   %s\n  actual     %s",
                     lane, show_descriptor(entry.descriptor), show_response(expected), show_response(actual)));
      if (!entry.outcome_old.lane_only) begin
        model = endpoint(entry.outcome_old.mep);
        if (errors <= MAX_PRINTED)
          $display("  model of MEP %03h: %s", model.mep, model.describe());
        void'(model.operate(entry.outcome_old, entry.descriptor, expected,
                            thresholds[entry.outcome_old.mep / BANK_ENTRIES], expected));
      end
    end

    if (!used.lane_only && (old_ok || new_ok))
      mep_answered[used.mep] = 1'b1;

    // Lookup order around an MA write
    if (entry.ambiguous && (old_ok != new_ok)) begin
      if (old_ok) lookups_old++;
      if (new_ok) lookups_new++;
      if (old_ok && entry.order > ma_max_old[lane]) ma_max_old[lane] = entry.order;
      if (new_ok && entry.order < ma_min_new[lane]) ma_min_new[lane] = entry.order;
      if (ma_max_old[lane] > ma_min_new[lane] && ma_min_new[lane] != NEVER)
        fail($sformatf("lane %0d used the old MA entry of handle %03h after a lookup that used the new one",
                       lane, entry.descriptor.handle));
    end

    // Descriptor order on one endpoint, lane-only outcomes that name it included
    if (!used.flags[F_NO_MEP] && !entry.ambiguous) begin
      foreach (inflight[lane][i]) begin
        if (inflight[lane][i].order < entry.order && !inflight[lane][i].ambiguous &&
            !inflight[lane][i].outcome_old.flags[F_NO_MEP] && inflight[lane][i].outcome_old.mep == used.mep)
          fail($sformatf("lane %0d tag %02h (%s) to MEP %03h answered ahead of earlier tag %02h (%s)",
                         lane, actual.tag, operation_name(used), used.mep, inflight[lane][i].descriptor.tag,
                         operation_name(inflight[lane][i].outcome_old)));
      end
    end

    // Latency by arrival phase
    if (record_latency && target_of_tag[lane][actual.tag] >= 0) begin
      phase = int'((entry.accept_window - release_window) % TICKS);
      if (target_of_tag[lane][actual.tag] < BANKS)
        bank_latency[target_of_tag[lane][actual.tag]][phase] = latency;
      else
        lane_latency[target_of_tag[lane][actual.tag] - BANKS][phase] = latency;
    end
  endfunction

  function automatic void drop_inflight();
    for (int l = 0; l < LANES; l++) begin
      foreach (inflight[l][i])
        tag_busy[l][inflight[l][i].descriptor.tag] = 1'b0;
      dropped_total += inflight[l].size();
      inflight[l].delete();
    end
  endfunction

  function automatic void sample_lanes();
    response_t response;
    logic      any_ready;

    // Reset bookkeeping
    if (!rst_n && !in_core_reset) begin
      in_core_reset = 1'b1;
      waiting_ready = 1'b0;
      calibrated    = 1'b0;
      assert_window = cycle;
      grace_end     = cycle + RST_MIN_CLK;
      core_epoch++;
    end
    if (rst_n && in_core_reset) begin
      in_core_reset  = 1'b0;
      waiting_ready  = 1'b1;
      release_window = cycle;
      if (grace_end != NEVER) begin
        drop_inflight();
        model_reset();
        grace_end = NEVER;
      end
    end
    if (cycle == grace_end) begin
      drop_inflight();
      model_reset();
      grace_end = NEVER;
    end
    if (!monitor_on)
      return;

    // Ready while in reset and during the clear walk
    any_ready = 1'b0;
    for (int l = 0; l < LANES; l++)
      any_ready |= req_ready[l];
    if (any_ready && in_core_reset)
      fail("lane ready is 1 while rst_n is asserted");
    if (any_ready && waiting_ready && cycle < release_window + 256)
      fail($sformatf("lane ready rose %0d cycles after rst_n released, before the clear walk ended",
                     cycle - release_window));
    if (waiting_ready && any_ready && cycle >= release_window + 256) begin
      waiting_ready = 1'b0;
      calibrated    = 1'b1;
      walk_window   = cycle;
    end
    if (waiting_ready && cycle > release_window + 400 && !ready_rise_error) begin
      fail("lane ready did not rise within 400 cycles of rst_n release");
      ready_rise_error = 1'b1;
    end

    // Transfers and responses
    for (int l = 0; l < LANES; l++) begin
      if (req_valid[l] && req_ready[l]) begin
        accept(l);
        stall_run[l] = 0;
      end else if (req_valid[l]) begin
        stall_run[l]++;
        if (stall_run[l] > stall_longest)
          stall_longest = stall_run[l];
      end
      if (rsp_valid[l]) begin
        response = rsp_data[l];
        if (in_core_reset && cycle > assert_window + RST_MIN_CLK)
          fail($sformatf("lane %0d response while rst_n is asserted", l));
        respond(l, response);
      end

      // Responses cut off by rst_n may still load the data register, so the
      // held value is taken again while rst_n is asserted.
      if (rsp_valid[l]) begin
        rsp_last[l] = rsp_data[l];
        rsp_seen[l] = 1'b1;
      end else if (in_core_reset) begin
        rsp_last[l] = rsp_data[l];
      end else if (rsp_seen[l]) begin
        rsp_hold_checks++;
        if (rsp_data[l] != rsp_last[l]) begin
          fail($sformatf("lane %0d response data changed to %032h with rsp_valid at 0, last response %032h",
                         l, rsp_data[l], rsp_last[l]));
          rsp_last[l] = rsp_data[l];
        end
      end
    end

    if (cycle % 32 == 0)
      sync_enabled(cycle - SLOT_TO_PORT);
  endfunction

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++)
      drive_lane(l);
    #(quarter_ns);
    sample_lanes();
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL watchdog after %0d errors", errors);
      $finish;
    end
  end

  function automatic void push(int lane, descriptor_t descriptor);
    lane_item_t item;
    item.gap        = 1'b0;
    item.cycles     = 0;
    item.descriptor = descriptor;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void push_gap(int lane, int cycles);
    lane_item_t item;
    item.gap        = 1'b1;
    item.cycles     = cycles;
    item.descriptor = '0;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic int queued(int lane);
    return lane_queue[lane].size() + (offering[lane] ? 1 : 0);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      count += inflight[l].size() + queued(l) + gap_left[l];
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string what);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() > 0)
      fail($sformatf("%s: %0d descriptors not answered after %0d cycles", what, outstanding(), DRAIN_TIMEOUT));
    wait_cycles(4);
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================
  longint     axi_cmd_window    = 0;
  longint     axi_reset_window  = 0;
  int         axi_epoch         = 0;
  logic       axi_watch_on      = 1'b0;
  logic [1:0] last_resp         = 2'b00;
  logic       last_done         = 1'b0;
  logic [1:0] command_resp      = 2'b00;
  logic       command_done      = 1'b0;
  logic       check_other_lanes = 1'b0;

  // IND_DATA words as the bench expects them. A read command may also clear
  // the words beyond its kind, and a word read while unknown is known from then on.
  logic [31:0] word_model    [4];
  logic        word_known    [4];
  logic        word_may_zero [4];
  longint      word_checks   = 0;

  function automatic void words_forget();
    for (int w = 0; w < 4; w++) begin
      word_known[w]    = 1'b0;
      word_may_zero[w] = 1'b0;
    end
  endfunction

  function automatic void word_written(int word, logic [31:0] data, logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b])
        word_model[word][8 * b +: 8] = data[8 * b +: 8];
    word_known[word]    = word_known[word] || strb == 4'hF;
    word_may_zero[word] = 1'b0;
  endfunction

  function automatic void word_seen(int word, logic [31:0] data);
    if (word_known[word]) begin
      word_checks++;
      if (data != word_model[word] && !(word_may_zero[word] && data == 32'd0))
        fail($sformatf("IND_DATA%0d reads %08h, expected %08h%s", word, data, word_model[word],
                       word_may_zero[word] ? " or 0" : ""));
    end
    word_model[word]    = data;
    word_known[word]    = 1'b1;
    word_may_zero[word] = 1'b0;
  endfunction

  // A read fills the words of its kind, a write or acknowledge none
  function automatic void words_read_command(int kind);
    for (int w = 0; w < 4; w++) begin
      word_known[w]    = word_known[w] && w >= data_words(kind);
      word_may_zero[w] = 1'b1;
    end
  endfunction

  function automatic void axi_init();
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    words_forget();
  endfunction

  // To the drive point ahead of the next aclk rising edge
  task automatic axi_step();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  // done stays 0 when aresetn cuts the write off
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output logic done);
    logic aw_done;
    logic w_done;
    int   waited;
    aw_done = 1'b0;
    w_done  = 1'b0;
    done    = 1'b0;
    resp    = 2'b11;
    waited  = 0;
    axi_step();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    forever begin
      #(quarter_ns);
      if (!aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      if (s_axi_bvalid) begin
        if (!(aw_done && w_done))
          fail($sformatf("AXI BVALID before the write to %03h was accepted", addr));
        resp = s_axi_bresp;
        done = 1'b1;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   w_done  = 1'b1;
      if (aw_done && w_done && addr == REG_IND_CMD && axi_cmd_window == 0)
        axi_cmd_window = cycle;
      axi_step();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done)  s_axi_wvalid  = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h timed out", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output logic done);
    logic ar_done;
    int   waited;
    ar_done = 1'b0;
    done    = 1'b0;
    resp    = 2'b11;
    data    = '0;
    waited  = 0;
    axi_step();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      #(quarter_ns);
      if (!aresetn) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_rvalid) begin
        if (!ar_done)
          fail($sformatf("AXI RVALID before the read of %03h was accepted", addr));
        data = s_axi_rdata;
        resp = s_axi_rresp;
        done = 1'b1;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      axi_step();
      if (ar_done) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h timed out", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic [1:0] expect_resp, input logic [3:0] strb);
    logic [1:0] resp;
    logic       done;
    if (addr == REG_IRQ_ENABLE || addr == REG_IRQ_PENDING)
      irq_quiet_until = NEVER;
    axi_write(addr, data, strb, resp, done);
    last_resp = resp;
    last_done = done;
    if (done && resp != expect_resp)
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, addr, resp, expect_resp));
    if (!done && aresetn)
      fail($sformatf("write to %03h did not complete", addr));
    if (addr == REG_IRQ_ENABLE || addr == REG_IRQ_PENDING)
      irq_quiet_until = cycle + 16;
    if (done && resp == RESP_OKAY && addr >= REG_IND_DATA0 && addr <= REG_IND_DATA3)
      word_written(addr[3:2], data, strb);
    if (done && resp == RESP_OKAY && strb[0]) begin
      if (addr == REG_IRQ_ENABLE)
        irq_enable_model = data[7:0];
      if (addr == REG_IRQ_PENDING)
        irq_pending_model = irq_pending_model & ~data[7:0];
    end
  endtask

  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data,
                            input logic [1:0] expect_resp);
    logic [1:0] resp;
    logic       done;
    axi_read(addr, data, resp, done);
    last_resp = resp;
    last_done = done;
    if (done && resp != expect_resp)
      fail($sformatf("read of %03h answered %0d, expected %0d", addr, resp, expect_resp));
    if (!done && aresetn)
      fail($sformatf("read of %03h did not complete", addr));
    if (done && resp == RESP_OKAY && addr >= REG_IND_DATA0 && addr <= REG_IND_DATA3)
      word_seen(addr[3:2], data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  // AXI ready outputs and irq while aresetn is asserted. The ready outputs
  // fall with the pin, irq within the synchronizer's four aclk cycles.
  always @(negedge clk) begin
    #(quarter_ns);
    if (axi_watch_on && !aresetn && cycle >= axi_reset_window) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("an AXI ready output is 1 while aresetn is asserted");
      if (irq && cycle >= axi_reset_window + IRQ_RESET_CLK)
        fail("irq is 1 while aresetn is asserted");
    end
    if (axi_watch_on && aresetn && irq_enable_model == 8'd0 && cycle > irq_quiet_until && irq)
      fail("irq is 1 while no interrupt is enabled");
  end

  // ===========================================================================
  // Indirect access
  // ===========================================================================
  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_ANY    = 2;

  function automatic int data_words(int kind);
    case (kind)
      KIND_COUNTER: return 4;
      KIND_SESSION: return 2;
      default:      return 1;
    endcase
  endfunction

  // One command through IND_ADDR, IND_DATA and IND_CMD, checked against the model
  task automatic serve_indirect(input int kind, input int index, input int op, input logic [127:0] data,
                                input int expecting, output logic [127:0] result, input logic skip_setup);
    logic [1:0]  resp;
    logic        done;
    logic [31:0] word;
    int          epoch;
    int          lane;
    int          bank;
    cfm_endpoint model;
    counter_t    got_counter;
    session_t    got_session;
    counter_t    want_counter;
    session_t    want_session;
    logic        model_kind;
    logic        valid_command;
    int          reads_epoch;
    longint      accepts_before [LANES];
    logic        queued_before  [LANES];

    result        = '0;
    lane          = index / HANDLES;
    bank          = (index >> 3) & 7;
    reads_epoch   = axi_epoch;
    valid_command = kind <= KIND_THRESHOLD && op <= CMD_ACK && (op != CMD_ACK || kind == KIND_SESSION);

    if (!skip_setup)
      serve_write(REG_IND_ADDR, {17'd0, 3'(kind), 12'(index)}, RESP_OKAY, 4'hF);
    if (op == CMD_WRITE && !skip_setup)
      for (int w = 0; w < data_words(kind); w++)
        serve_write(REG_IND_DATA0 + 12'(4 * w), data[32 * w +: 32], RESP_OKAY, 4'hF);
    if (op == CMD_ACK && kind == KIND_SESSION && !skip_setup)
      serve_write(REG_IND_DATA0, data[31:0], RESP_OKAY, 4'hF);

    // aresetn clears IND_ADDR and IND_DATA, so a command set up before it is not sent
    if (reads_epoch != axi_epoch)
      return;

    // Open the command in the model
    epoch      = core_epoch;
    model_kind = valid_command && (kind == KIND_COUNTER || kind == KIND_SESSION);
    if (model_kind) begin
      model = endpoint(index);
      sync_endpoint(model, cycle - SLOT_TO_PORT);
      case ({kind == KIND_SESSION, 2'(op)})
        {1'b0, 2'(CMD_WRITE)}: model.open_indirect(IND_WRITE_COUNTER, data, '0);
        {1'b1, 2'(CMD_WRITE)}: model.open_indirect(IND_WRITE_SESSION, '0, data[63:0]);
        {1'b1, 2'(CMD_ACK)}:   model.open_indirect(IND_ACK, '0, '0, data[14:12]);
        {1'b0, 2'(CMD_READ)}:  model.open_indirect(IND_READ_COUNTER, '0, '0);
        default:               model.open_indirect(IND_READ_SESSION, '0, '0);
      endcase
      if (kind == KIND_SESSION && op == CMD_WRITE && data[15:13] != 3'd0)
        enabled_meps[index] = 1'b1;
    end
    if (valid_command && kind == KIND_MA && op == CMD_WRITE) begin
      ma_open[lane]        = 1'b1;
      ma_open_handle[lane] = 10'(index);
      ma_open_value[lane]  = data[31:0];
      ma_max_old[lane]     = -1;
      ma_min_new[lane]     = NEVER;
    end

    if (op == CMD_READ)
      words_read_command(kind);

    for (int l = 0; l < LANES; l++) begin
      accepts_before[l] = accepted_lane[l];
      queued_before[l]  = queued(l) > 0;
    end
    axi_cmd_window = 0;
    axi_write(REG_IND_CMD, 32'(op), 4'hF, resp, done);
    command_resp = resp;
    command_done = done;

    // Lanes other than the one held keep taking descriptors
    if (check_other_lanes && kind == KIND_MA && done && resp == RESP_OKAY && cycle - axi_cmd_window >= 12) begin
      for (int l = 0; l < LANES; l++)
        if (l != lane && queued_before[l] && queued(l) > 0 && accepted_lane[l] == accepts_before[l])
          fail($sformatf("lane %0d took no descriptor during an MA write on lane %0d", l, lane));
    end

    // Close it
    if (!done) begin
      if (model_kind && epoch == core_epoch)
        endpoint(index).close_indirect(1, thresholds[index / BANK_ENTRIES]);
      if (kind == KIND_MA && op == CMD_WRITE && epoch == core_epoch)
        fail("an MA write was cut off by aresetn, which the tests avoid");
      if (aresetn)
        fail($sformatf("indirect command kind %0d index %03h did not complete", kind, index));
      return;
    end
    if (expecting == EXPECT_OKAY && resp != RESP_OKAY)
      fail($sformatf("indirect op %0d kind %0d index %03h answered %0d, expected OKAY", op, kind, index, resp));
    if (expecting == EXPECT_SLVERR && resp != RESP_SLVERR)
      fail($sformatf("indirect op %0d kind %0d index %03h answered %0d, expected SLVERR", op, kind, index, resp));
    if (epoch != core_epoch)
      return;

    if (resp != RESP_OKAY) begin
      if (model_kind)
        endpoint(index).close_indirect(2, thresholds[index / BANK_ENTRIES]);
      if (kind == KIND_MA && op == CMD_WRITE)
        ma_open[lane] = 1'b0;
      return;
    end

    if (model_kind)
      endpoint(index).close_indirect(0, thresholds[index / BANK_ENTRIES]);
    if (kind == KIND_MA && op == CMD_WRITE) begin
      ma_model[lane][index % HANDLES] = data[31:0];
      ma_open[lane] = 1'b0;
    end
    if (kind == KIND_THRESHOLD && op == CMD_WRITE)
      thresholds[bank][index & 7] = data[27:0];

    if (op != CMD_READ)
      return;
    for (int w = 0; w < data_words(kind); w++) begin
      serve_read(REG_IND_DATA0 + 12'(4 * w), word, RESP_OKAY);
      result[32 * w +: 32] = word;
    end
    if (epoch != core_epoch || reads_epoch != axi_epoch) begin
      if (model_kind)
        endpoint(index).discard_read();
      return;
    end
    case (kind)
      KIND_MA:
        if (result[31:0] != ma_model[lane][index % HANDLES])
          fail($sformatf("MA read of lane %0d handle %03h gave %08h, expected %08h",
                         lane, index % HANDLES, result[31:0], ma_model[lane][index % HANDLES]));
      KIND_THRESHOLD:
        if (result[27:0] != thresholds[bank][index & 7])
          fail($sformatf("threshold read of bank %0d code %0d gave %0d, expected %0d",
                         bank, index & 7, result[27:0], thresholds[bank][index & 7]));
      default: begin
        got_counter = result;
        got_session = result[63:0];
        model = endpoint(index);
        if (!model.check_read(kind == KIND_COUNTER ? IND_READ_COUNTER : IND_READ_SESSION,
                              got_counter, got_session, want_counter, want_session)) begin
          if (kind == KIND_COUNTER)
            fail($sformatf("counter read of MEP %03h gave %032h, expected %032h", index, got_counter, want_counter));
          else
            fail($sformatf("session read of MEP %03h gave %016h, expected %016h", index, got_session, want_session));
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Requests to the one AXI process
  // ---------------------------------------------------------------------------
  // Every AXI transfer runs in one process, so Verilator builds the long
  // transfer tasks once instead of once at every call.

  localparam int REQ_WRITE    = 0;
  localparam int REQ_READ     = 1;
  localparam int REQ_INDIRECT = 2;

  typedef struct {
    int           op;
    logic [11:0]  addr;
    logic [31:0]  data;
    logic [3:0]   strb;
    logic [1:0]   expect_resp;
    int           kind;
    int           index;
    int           command;
    int           expecting;
    logic         skip_setup;
    logic [127:0] value;
  } axi_request_t;

  typedef struct {
    logic [127:0] value;
    logic [1:0]   resp;
    logic         done;
  } axi_result_t;

  axi_request_t axi_requests [$];
  axi_result_t  axi_results  [int];
  int           axi_issued   = 0;
  int           axi_finished = 0;

  task automatic axi_call(input axi_request_t request, output axi_result_t result);
    int id;
    axi_issued++;
    id = axi_issued;
    axi_requests.push_back(request);
    while (axi_finished < id)
      @(negedge clk);
    result = axi_results[id];
    axi_results.delete(id);
  endtask

  initial begin
    axi_request_t request;
    axi_result_t  result;
    logic [31:0]  word;
    forever begin
      while (axi_requests.size() == 0)
        @(negedge clk);
      request = axi_requests.pop_front();
      result  = '{value: '0, resp: 2'b11, done: 1'b0};
      case (request.op)
        REQ_WRITE: begin
          serve_write(request.addr, request.data, request.expect_resp, request.strb);
          result.resp = last_resp;
          result.done = last_done;
        end
        REQ_READ: begin
          serve_read(request.addr, word, request.expect_resp);
          result.value = {96'd0, word};
          result.resp  = last_resp;
          result.done  = last_done;
        end
        default: begin
          command_resp = 2'b11;
          command_done = 1'b0;
          serve_indirect(request.kind, request.index, request.command, request.value,
                         request.expecting, result.value, request.skip_setup);
          result.resp = command_resp;
          result.done = command_done;
        end
      endcase
      axi_results[axi_finished + 1] = result;
      axi_finished++;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expect_resp = RESP_OKAY, input logic [3:0] strb = 4'hF);
    axi_request_t request;
    axi_result_t  result;
    request             = '{default: '0};
    request.op          = REQ_WRITE;
    request.addr        = addr;
    request.data        = data;
    request.strb        = strb;
    request.expect_resp = expect_resp;
    axi_call(request, result);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expect_resp = RESP_OKAY);
    axi_request_t request;
    axi_result_t  result;
    request             = '{default: '0};
    request.op          = REQ_READ;
    request.addr        = addr;
    request.expect_resp = expect_resp;
    axi_call(request, result);
    data = result.value[31:0];
  endtask

  task automatic indirect(input int kind, input int index, input int op, input logic [127:0] data,
                          input int expecting, output logic [127:0] result, input logic skip_setup = 1'b0);
    axi_request_t request;
    axi_result_t  answer;
    request            = '{default: '0};
    request.op         = REQ_INDIRECT;
    request.kind       = kind;
    request.index      = index;
    request.command    = op;
    request.value      = data;
    request.expecting  = expecting;
    request.skip_setup = skip_setup;
    axi_call(request, answer);
    result    = answer.value;
    last_resp = answer.resp;
    last_done = answer.done;
  endtask

  task automatic indirect_write(int kind, int index, logic [127:0] data, int expecting = EXPECT_OKAY);
    logic [127:0] result;
    indirect(kind, index, CMD_WRITE, data, expecting, result);
  endtask

  task automatic indirect_read(int kind, int index, int expecting = EXPECT_OKAY);
    logic [127:0] result;
    indirect(kind, index, CMD_READ, '0, expecting, result);
  endtask

  // seen is written to IND_DATA0 [14:12] over the other bits given
  task automatic indirect_ack(int mep, logic [2:0] seen, logic [31:0] other = '0);
    logic [127:0] result;
    logic [31:0]  word;
    word = (other & ~32'h0000_7000) | {17'd0, seen, 12'd0};
    indirect(KIND_SESSION, mep, CMD_ACK, {96'd0, word}, EXPECT_OKAY, result);
  endtask

  task automatic ma_write(int lane, int handle, ma_entry_t entry);
    indirect_write(KIND_MA, lane * HANDLES + handle, {96'd0, entry});
  endtask

  task automatic readback(int mep);
    indirect_read(KIND_COUNTER, mep);
    indirect_read(KIND_SESSION, mep);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    axi_epoch++;
    aresetn           = 1'b0;
    axi_reset_window  = cycle;
    irq_pending_model = '0;
    irq_enable_model  = '0;
    irq_unsure        = '0;
    words_forget();
    wait_cycles(cycles);
    aresetn           = 1'b1;
    irq_quiet_until   = cycle + 16;
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[ST_READY] && polls < 400);
    if (!status[ST_READY])
      fail("STATUS.ready did not rise after the clear walk");
    while (!calibrated && polls < 800) begin
      wait_cycles(1);
      polls++;
    end
  endtask

  task automatic start_up(int cycles);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    wait_cycles(cycles);
    monitor_on      = 1'b1;
    axi_watch_on    = 1'b1;
    rst_n           = 1'b1;
    aresetn         = 1'b1;
    irq_quiet_until = cycle + 16;
    wait_walk();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h4, 32'hF);
    reg_expect(REG_IRQ_PENDING, 32'h0, 32'hFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFF);
    if (irq)
      fail("irq is 1 after reset with no interrupt enabled");
  endtask

  // ===========================================================================
  // Descriptor generation
  // ===========================================================================
  localparam int K_DATA_RX    = 0;
  localparam int K_DATA_TX    = 1;
  localparam int K_CCM_RX     = 2;
  localparam int K_CCM_RX_BAD = 3;
  localparam int K_CCM_TX     = 4;
  localparam int K_LMM        = 5;
  localparam int K_LMR        = 6;
  localparam int K_ABOVE      = 7;
  localparam int K_BELOW      = 8;
  localparam int K_LBM        = 9;
  localparam int K_LTM        = 10;
  localparam int K_OTHER      = 11;
  localparam int K_OTHER_OPCODE = 12;
  localparam int KINDS        = 13;

  logic [31:0] next_seq [int];

  function automatic logic [12:0] rmep_of(int mep);
    return 13'((mep * 37 + 11) & 13'h1FFF);
  endfunction

  function automatic session_t session_of(int mep, int interval, logic rdi = 1'b0);
    session_t session;
    session          = '0;
    session.rmep     = rmep_of(mep);
    session.interval = 3'(interval);
    session.rdi      = rdi;
    return session;
  endfunction

  function automatic ma_entry_t mep_entry(int mep, int level, logic up, logic [7:0] mip_mask = 8'd0);
    ma_entry_t entry;
    entry           = '0;
    entry.mep_valid = 1'b1;
    entry.mep       = 12'(mep);
    entry.mep_level = 3'(level);
    entry.up        = up;
    entry.mip_mask  = mip_mask;
    entry.spare     = 7'(mep);
    return entry;
  endfunction

  function automatic ma_entry_t mip_entry(logic [7:0] mip_mask);
    ma_entry_t entry;
    entry          = '0;
    entry.mip_mask = mip_mask;
    return entry;
  endfunction

  function automatic descriptor_t make_descriptor(int lane, int handle, int kind);
    descriptor_t descriptor;
    ma_entry_t   entry;
    logic        rx;
    int          mep;

    entry                = ma_model[lane][handle];
    mep                  = entry.mep;
    descriptor           = '0;
    descriptor.handle    = 10'(handle);
    descriptor.eth_class = CLASS_CFM;
    descriptor.level     = entry.mep_level;
    descriptor.seq       = rand32();
    descriptor.lm        = rand32();
    rx                   = rand32() % 2 == 0;

    case (kind)
      K_DATA_RX, K_DATA_TX: begin
        descriptor.eth_class = CLASS_DATA;
        descriptor.level     = 3'(below(8));
        descriptor.opcode    = 8'(rand32());
        rx                   = kind == K_DATA_RX;
      end
      K_CCM_RX, K_CCM_RX_BAD, K_CCM_TX: begin
        descriptor.opcode = OP_CCM;
        rx                = kind != K_CCM_TX;
      end
      K_LMM: descriptor.opcode = OP_LMM;
      K_LMR: descriptor.opcode = OP_LMR;
      K_LBM: descriptor.opcode = OP_LBM;
      K_LTM: descriptor.opcode = OP_LTM;
      K_ABOVE: begin
        descriptor.opcode = (rand32() % 2 == 0) ? OP_CCM : OP_LBM;
        if (entry.mep_level == 3'd7)
          descriptor.eth_class = CLASS_DATA;
        else
          descriptor.level = 3'(entry.mep_level + 1 + below(7 - entry.mep_level));
      end
      K_BELOW: begin
        descriptor.opcode = OP_CCM;
        if (entry.mep_level == 3'd0)
          descriptor.eth_class = CLASS_OTHER;
        else
          descriptor.level = 3'(below(entry.mep_level));
      end
      K_OTHER: begin
        descriptor.eth_class = 2'(2 + below(2));
        descriptor.opcode    = 8'(rand32());
      end
      default: descriptor.opcode = (rand32() % 2 == 0) ? OP_LBR : OP_LTR;
    endcase
    descriptor.dir = rx ~^ entry.up;

    // Received CCMs mostly follow on, with some carrying the wrong sequence
    if (kind == K_CCM_RX || kind == K_CCM_RX_BAD) begin
      if (!next_seq.exists(mep))
        next_seq[mep] = 0;
      descriptor.seq = (rand32() % 8 == 0) ? rand32() : next_seq[mep];
      next_seq[mep]  = descriptor.seq + 1;
      descriptor.lm  = {15'(rand32()), 1'(rand32() % 4 == 0), 3'(rand32() % 3 + 1), rmep_of(mep)};
      if (kind == K_CCM_RX_BAD)
        descriptor.lm[12:0] = descriptor.lm[12:0] ^ 13'(1 + below(8000));
    end
    return descriptor;
  endfunction

  // Weights: data rx, data tx, CCM rx, bad CCM rx, CCM tx, LMM, LMR
  function automatic int bank_kind();
    int pick;
    pick = below(100);
    if (pick < 28) return K_DATA_RX;
    if (pick < 50) return K_DATA_TX;
    if (pick < 68) return K_CCM_RX;
    if (pick < 73) return K_CCM_RX_BAD;
    if (pick < 85) return K_CCM_TX;
    if (pick < 93) return K_LMM;
    return K_LMR;
  endfunction

  function automatic int any_kind();
    if (below(4) != 0)
      return bank_kind();
    return below(KINDS);
  endfunction

  // ===========================================================================
  // Routes to endpoints
  // ===========================================================================
  typedef struct {
    int lane;
    int handle;
    int mep;
  } route_t;

  route_t routes [$];

  function automatic int mep_of(int bank, int entry);
    return bank * BANK_ENTRIES + (entry % BANK_ENTRIES);
  endfunction

  task automatic route(int lane, int handle, int mep, int level = 3, logic up = 1'b0, logic [7:0] mip_mask = 8'd0);
    route_t item;
    ma_write(lane, handle, mep_entry(mep, level, up, mip_mask));
    item.lane   = lane;
    item.handle = handle;
    item.mep    = mep;
    routes.push_back(item);
  endtask

  task automatic readback_routes();
    int seen [int];
    foreach (routes[i]) begin
      if (seen.exists(routes[i].mep))
        continue;
      seen[routes[i].mep] = 1;
      readback(routes[i].mep);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  `include "cfm_tb_tests.svh"

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    axi_init();
    lanes_init();
    model_reset();
    for (int b = 0; b < BANKS; b++) begin
      irq_first_model[b]  = '0;
      irq_event_window[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state    = 32'h9E37_79B9 ^ 32'(seed * 7919);
    watchdog_cycles = 400000;
    void'(rand32());

    case (test_name)
      "workload":    test_workload();
      "hot_bank":    test_hot_bank();
      "latency":     test_latency();
      "hits":        test_hits();
      "indirect":    test_indirect();
      "acknowledge": test_acknowledge();
      "resets":      test_resets();
      "handover":    test_handover();
      "review":      begin test_strobes(); test_review(); end
      "endpoints":   test_endpoints();
      "strobes":     test_strobes();
      "random":      test_random();
      "bank":        test_bank();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    $display("run %s: %0d descriptors accepted, %0d answered, %0d dropped by rst_n", test_name,
             accepted_total, answered_total, dropped_total);
    $display("run %s: latency %0d to %0d cycles, longest stall %0d cycles", test_name,
             latency_min, latency_max, stall_longest);
    $display("run %s: response data held in %0d idle lane cycles, %0d lane-only answers behind a bank operation",
             test_name, rsp_hold_checks, behind_bank_op);
    if (word_checks > 0)
      $display("run %s: %0d IND_DATA words read back against the commands before them", test_name, word_checks);
    if (lookups_old + lookups_new > 0)
      $display("run %s: lookups during MA writes used the old entry %0d times and the new one %0d times",
               test_name, lookups_old, lookups_new);
    if (answered_total > 0 && rsp_hold_checks == 0)
      fail("no idle lane cycle after a response was checked for held response data");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
