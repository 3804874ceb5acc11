// -----------------------------------------------------------------------------
// cfm_tb_tests.svh
// Test sequences of the top-level testbench
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Common tasks
  // ---------------------------------------------------------------------------
  // Returns just after the sample point, so a push is offered in window cycle + 1
  task automatic after_sample();
    @(negedge clk);
    #(quarter_ns * 1.5);
  endtask

  task automatic wait_window(longint window);
    while (cycle < window)
      after_sample();
  endtask

  // Keeps the chosen lanes offering, one descriptor a cycle unless gaps are asked for
  task automatic keep_fed(int lane_mask, int handle_base, int handles, int windows,
                          logic bank_only, int gap_percent = 0);
    repeat (windows) begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (!lane_mask[l])
          continue;
        while (lane_queue[l].size() < 4) begin
          if (gap_percent > 0 && below(100) < gap_percent)
            push_gap(l, 1 + below(6));
          push(l, make_descriptor(l, handle_base + below(handles), bank_only ? bank_kind() : any_kind()));
        end
      end
    end
  endtask

  function automatic longint visit_of(int mep);
    return walk_window + (FIRST_VISIT_TICK - WALK_END_TICK) + SWEEP_SKEW + longint'(TICKS) * (mep % BANK_ENTRIES);
  endfunction

  // First entry whose first visit is at or after window
  function automatic int entry_visited_after(longint window);
    longint base;
    base = visit_of(0);
    if (window <= base)
      return 0;
    return int'((window - base + TICKS - 1) / TICKS);
  endfunction

  // Pending bits and first defects against the model, for the banks that are settled
  task automatic check_irq(string where);
    logic [31:0] pending;
    logic [31:0] first;
    logic [7:0]  unsure;
    unsure = irq_settle();
    reg_read(REG_IRQ_PENDING, pending);
    unsure = unsure | irq_settle();
    $display("irq %s: IRQ_PENDING %02h, model %02h, %0d banks settled, irq %0d", where, pending[7:0],
             irq_pending_model, BANKS - $countones(unsure), irq);
    for (int b = 0; b < BANKS; b++) begin
      if (unsure[b])
        continue;
      if (pending[b] != irq_pending_model[b])
        fail($sformatf("%s: IRQ_PENDING[%0d] is %0d, expected %0d", where, b, pending[b], irq_pending_model[b]));
      if (irq_pending_model[b]) begin
        reg_read(REG_DEFECT_FIRST + 12'(4 * b), first);
        if (first[31] != 1'b1 || first[14:0] != irq_first_model[b][14:0])
          fail($sformatf("%s: DEFECT_FIRST%0d is %08h, expected %08h", where, b, first,
                         {1'b1, 16'd0, irq_first_model[b][14:0]}));
      end
    end
  endtask

  task automatic clear_pending(int bank);
    reg_write(REG_IRQ_PENDING, 32'(1 << bank));
  endtask

  // Software's defect flow: DEFECT_FIRST is read, the endpoint it names is
  // acknowledged with its flags, and the pending bit is cleared last.
  task automatic service_defect(int bank, output logic [31:0] first);
    reg_read(REG_DEFECT_FIRST + 12'(4 * bank), first);
    if (!first[31]) begin
      fail($sformatf("DEFECT_FIRST%0d reads %08h, with no defect pending to acknowledge", bank, first));
      return;
    end
    indirect_ack(int'(first[11:0]), first[14:12]);
    clear_pending(bank);
  endtask

  function automatic logic [127:0] random_counter();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // ---------------------------------------------------------------------------
  // test=workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int     used [int];
    int     entry;
    int     mep;
    longint count_start;
    longint window_start;
    longint rate;

    watchdog_cycles = 80000;
    start_up(24);

    // Two endpoints per bank on every lane
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 16; h++) begin
        do
          entry = below(BANK_ENTRIES);
        while (used.exists(mep_of(h % BANKS, entry)));
        mep = mep_of(h % BANKS, entry);
        used[mep] = 1;
        route(l, h, mep, below(8), below(2) == 1, 8'(rand32()));
      end
    end
    for (int b = 0; b < BANKS; b++)
      indirect_write(KIND_SESSION, routes[b].mep, {64'd0, session_of(routes[b].mep, 1 + b % 3)});

    // Offered load and measurement over whole sweep periods
    fork
      keep_fed(4'hF, 0, 16, 256 + 4096 + 64, 1'b1);
      begin
        wait_cycles(256);
        count_start  = accepted_total;
        window_start = cycle;
        wait_cycles(4096);
        rate = (accepted_total - count_start) * 1000 / (cycle - window_start);
        $display("FIGURE desc_per_kcycle %0d", rate);
        $display("workload: %0d descriptors in %0d cycles", accepted_total - count_start, cycle - window_start);
      end
    join
    drain("workload");

    // Three endpoints of every bank, the first with a session
    for (int b = 0; b < BANKS; b++) begin
      readback(routes[b].mep);
      readback(routes[((b + 1) % LANES) * 16 + b].mep);
      readback(routes[((b + 2) % LANES) * 16 + b + 8].mep);
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=hot_bank
  // ---------------------------------------------------------------------------
  task automatic test_hot_bank();
    int     hot;
    longint count_start;
    longint window_start;
    longint rate;

    watchdog_cycles = 40000;
    start_up(24);
    hot = 5;
    for (int l = 0; l < LANES; l++)
      for (int h = 0; h < 4; h++)
        route(l, h, mep_of(hot, 256 * (h % 2) + 16 * l + 3 * h + 40), 2 + h, l % 2 == 1);
    indirect_write(KIND_SESSION, routes[0].mep, {64'd0, session_of(routes[0].mep, 2)});
    indirect_write(KIND_SESSION, routes[5].mep, {64'd0, session_of(routes[5].mep, 3)});
    stall_longest = 0;

    fork
      keep_fed(4'hF, 0, 4, 256 + 16 * TICKS + 32, 1'b1);
      begin
        wait_cycles(256);
        count_start  = accepted_total;
        window_start = cycle;
        wait_cycles(16 * TICKS);
        rate = (accepted_total - count_start) * 1000 / (cycle - window_start);
        $display("FIGURE hot_bank_desc_per_kcycle %0d", rate);
        $display("hot bank %0d: %0d descriptors in %0d cycles, longest stall %0d cycles",
                 hot, accepted_total - count_start, cycle - window_start, stall_longest);
      end
    join

    // Stalls with gaps in the offered load
    keep_fed(4'hF, 0, 4, 768, 1'b1, 20);
    drain("hot bank");
    if (stall_longest < 8)
      fail($sformatf("hot-bank traffic stalled a lane for at most %0d cycles", stall_longest));
    readback_routes();
  endtask

  // ---------------------------------------------------------------------------
  // test=latency
  // ---------------------------------------------------------------------------
  localparam int LAT_TARGETS = BANKS + 3;

  function automatic descriptor_t latency_descriptor(int lane, int target);
    descriptor_t descriptor;
    if (target < BANKS)
      return make_descriptor(lane, 16 + target, K_DATA_RX);
    case (target - BANKS)
      0: descriptor = make_descriptor(lane, 40, K_DATA_RX);
      1: begin
        descriptor       = make_descriptor(lane, 41, K_LBM);
        descriptor.level = 3'd3;
      end
      default: descriptor = make_descriptor(lane, 16 + (lane + 3) % BANKS, K_BELOW);
    endcase
    return descriptor;
  endfunction

  int sweeper_first;

  // Three phases p, p + 2 and p + 4 modulo the tick period
  function automatic logic sweeper_pattern(int phases [$]);
    logic hit [TICKS];
    if (phases.size() != 3)
      return 1'b0;
    foreach (hit[p])
      hit[p] = 1'b0;
    foreach (phases[i])
      hit[phases[i]] = 1'b1;
    for (int p = 0; p < TICKS; p++)
      if (hit[p] && hit[(p + 2) % TICKS] && hit[(p + 4) % TICKS]) begin
        sweeper_first = p;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic test_latency();
    longint window;
    int     lane;
    int     missing;
    int     value;
    int     count_base;
    int     slow_first;
    int     worst;
    int     spread;
    int     low;
    int     high;
    int     tick_at_ready;
    int     slow [$];
    string  line;

    watchdog_cycles = 60000;
    start_up(24);
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < BANKS; b++)
        route(l, 16 + b, mep_of(b, b * 61 + l * 17 + 5), 3, 1'b0);
    for (int l = 0; l < LANES; l++)
      ma_write(l, 41, mip_entry(8'h08));
    drain("latency set-up");

    // One descriptor in flight, stepping 15 cycles so each target meets every phase
    record_latency = 1'b1;
    window = cycle + 4;
    for (int j = 0; j < TICKS; j++) begin
      for (int t = 0; t < LAT_TARGETS; t++) begin
        lane = (j + t) % LANES;
        wait_window(window - 1);
        current_target = t;
        push(lane, latency_descriptor(lane, t));
        window += 15;
      end
    end

    // Phases missed because ready was low
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int t = 0; t < LAT_TARGETS; t++) begin
        for (int p = 0; p < TICKS; p++) begin
          value = t < BANKS ? bank_latency[t][p] : lane_latency[t - BANKS][p];
          if (value >= 0)
            continue;
          window = cycle + 16;
          while ((window - release_window) % TICKS != p)
            window++;
          wait_window(window - 1);
          current_target = t;
          push(p % LANES, latency_descriptor(p % LANES, t));
        end
      end
    end
    wait_cycles(32);
    record_latency = 1'b0;
    current_target = -1;

    // Per-bank profile
    worst      = 0;
    spread     = 0;
    slow_first = -1;
    for (int b = 0; b < BANKS; b++) begin
      count_base = 0;
      missing    = 0;
      slow.delete();
      for (int p = 0; p < TICKS; p++) begin
        value = bank_latency[b][p];
        if (value < 0) missing++;
        if (value > worst) worst = value;
        if (value == LATENCY_UNCONTENDED) count_base++;
        else if (value >= 0) slow.push_back(p);
      end
      line = "";
      foreach (slow[i])
        line = {line, $sformatf(" %0d=%0d", slow[i], bank_latency[b][slow[i]])};
      $display("latency bank %0d: %0d at %0d phases, other latencies at phase%s", b, LATENCY_UNCONTENDED,
               count_base, line);
      if (missing > 0)
        fail($sformatf("latency of bank %0d was not measured at %0d phases", b, missing));
      if (!sweeper_pattern(slow))
        fail($sformatf("bank %0d is slower than %0d cycles at %0d phases, expected three phases two apart",
                       b, LATENCY_UNCONTENDED, slow.size()));
      foreach (slow[i])
        if (bank_latency[b][slow[i]] != LATENCY_UNCONTENDED + 1)
          fail($sformatf("bank %0d latency is %0d at phase %0d", b, bank_latency[b][slow[i]], slow[i]));
      if (b == 0 && sweeper_pattern(slow))
        slow_first = sweeper_first;
    end
    for (int p = 0; p < TICKS; p++) begin
      low  = 1000;
      high = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_latency[b][p] < 0) continue;
        if (bank_latency[b][p] < low)  low  = bank_latency[b][p];
        if (bank_latency[b][p] > high) high = bank_latency[b][p];
      end
      if (high >= low && high - low > spread)
        spread = high - low;
    end
    $display("FIGURE latency_uncontended_max %0d", worst);
    $display("FIGURE latency_bank_spread %0d", spread);

    // Lane-only answers do not meet the sweeper
    for (int t = 0; t < 3; t++) begin
      count_base = 0;
      for (int p = 0; p < TICKS; p++)
        if (lane_latency[t][p] == LATENCY_UNCONTENDED)
          count_base++;
        else if (lane_latency[t][p] >= 0)
          fail($sformatf("lane-only descriptor type %0d answered after %0d cycles at phase %0d",
                         t, lane_latency[t][p], p));
      $display("latency lane-only type %0d: %0d at %0d phases", t, LATENCY_UNCONTENDED, count_base);
    end

    // The sweeper slot that the latency shows, against the bench's visit timing.
    // The first slow phase is the one whose slot would write in the sweeper's read slot.
    if (slow_first >= 0) begin
      tick_at_ready = int'((SWEEP_SLOT - 2 + walk_window - release_window - slow_first
                            - (LATENCY_UNCONTENDED - SLOT_TO_PORT + 1)) % TICKS);
      if (tick_at_ready < 0)
        tick_at_ready += TICKS;
      $display("latency: ready rose at tick %0d modulo %0d by the sweeper slot", tick_at_ready, TICKS);
      value = tick_at_ready - ((WALK_END_TICK - SWEEP_SKEW) % TICKS);
      if (value > TICKS / 2) value -= TICKS;
      if (value < -TICKS / 2) value += TICKS;
      if (value > VISIT_TOL - 2 || value < -(VISIT_TOL - 2))
        fail($sformatf("the sweeper slot is %0d cycles away from tick %0d as counted from the ready rise",
                       value, SWEEP_SLOT));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=hits
  // ---------------------------------------------------------------------------
  task automatic indirect_mix(int mep, int count, int spacing);
    session_t session;
    for (int i = 0; i < count; i++) begin
      case (i % 4)
        0: indirect_write(KIND_COUNTER, mep, random_counter());
        1: begin
          session       = session_of(mep, 1 + mep % 2, i % 8 == 1);
          session.spare = 16'(rand32());
          indirect_write(KIND_SESSION, mep, {64'd0, session});
        end
        2: indirect_ack(mep, 3'(below(8)), rand32());
        default: readback(mep);
      endcase
      wait_cycles(spacing);
    end
  endtask

  task automatic test_hits();
    int     hot;
    int     all_lanes_mep;
    int     one_lane_mep;
    int     other_bank_mep;
    int     k;
    longint plan;

    watchdog_cycles = 30000;
    start_up(24);
    // Both hot endpoints are chosen so that their visits fall in the traffic below
    hot            = 2;
    plan           = cycle + 1600;
    k              = entry_visited_after(plan + 150);
    all_lanes_mep  = mep_of(hot, k);
    one_lane_mep   = mep_of(hot, k + 4);
    other_bank_mep = mep_of(6, 77);
    $display("hits: MEP %03h visited near cycle %0d, MEP %03h near cycle %0d",
             all_lanes_mep, visit_of(all_lanes_mep), one_lane_mep, visit_of(one_lane_mep));

    for (int l = 0; l < LANES; l++) begin
      route(l, 7, all_lanes_mep, 2, 1'b0);
      route(l, 8, one_lane_mep, 2, 1'b1);
    end
    route(0, 9, other_bank_mep, 4, 1'b0);
    indirect_write(KIND_THRESHOLD, (hot << 3) | 1, 128'd1);
    indirect_write(KIND_THRESHOLD, (hot << 3) | 2, 128'd1);
    indirect_write(KIND_SESSION, all_lanes_mep, {64'd0, session_of(all_lanes_mep, 1)});
    indirect_write(KIND_SESSION, one_lane_mep, {64'd0, session_of(one_lane_mep, 2)});
    indirect_write(KIND_SESSION, other_bank_mep, {64'd0, session_of(other_bank_mep, 3)});
    if (cycle > plan - 8)
      fail($sformatf("hits set-up ran to cycle %0d, past its plan of %0d", cycle, plan));
    wait_window(plan);

    // All lanes back to back on one endpoint across its sweeper visit
    fork
      keep_fed(4'hF, 7, 1, 360, 1'b1);
      begin
        wait_cycles(20);
        indirect_mix(all_lanes_mep, 8, 4);
      end
    join

    // One lane back to back on one endpoint across its sweeper visit
    fork
      keep_fed(4'h2, 8, 1, 420, 1'b1);
      begin
        wait_cycles(30);
        indirect_mix(one_lane_mep, 8, 6);
      end
    join

    // Both endpoints from all lanes, with the other bank alongside
    fork
      keep_fed(4'hF, 7, 2, 300, 1'b1);
      keep_fed(4'h1, 9, 1, 300, 1'b1);
      begin
        wait_cycles(16);
        indirect_mix(all_lanes_mep, 4, 2);
        indirect_mix(one_lane_mep, 4, 2);
      end
    join
    drain("hits");
    readback(all_lanes_mep);
    readback(one_lane_mep);
    readback(other_bank_mep);
  endtask

  // ---------------------------------------------------------------------------
  // test=indirect
  // ---------------------------------------------------------------------------
  // STATUS read while a command is held, when the slave serves the read first
  task automatic busy_during_command();
    logic aw_open;
    logic w_open;
    logic ar_open;
    logic ar_started;
    logic r_seen;
    logic b_seen;
    int   waited;
    reg_write(REG_IND_ADDR, {17'd0, 3'(KIND_MA), 12'(3 * HANDLES + 1000)});
    words_read_command(KIND_MA);
    aw_open    = 1'b1;
    w_open     = 1'b1;
    ar_open    = 1'b0;
    ar_started = 1'b0;
    r_seen     = 1'b0;
    b_seen     = 1'b0;
    waited     = 0;
    axi_step();
    s_axi_awaddr = REG_IND_CMD;
    s_axi_wdata  = 32'(CMD_READ);
    s_axi_wstrb  = 4'hF;
    while (!b_seen && waited < 400) begin
      s_axi_awvalid = aw_open;
      s_axi_wvalid  = w_open;
      s_axi_arvalid = ar_open;
      #(quarter_ns);
      if (s_axi_bvalid) begin
        b_seen = 1'b1;
        if (s_axi_bresp != RESP_OKAY)
          fail($sformatf("MA read command answered %0d", s_axi_bresp));
      end
      if (s_axi_rvalid && ar_started && !r_seen) begin
        r_seen = 1'b1;
        if (!b_seen && !s_axi_rdata[ST_BUSY])
          fail($sformatf("STATUS reads %08h while a command is in progress", s_axi_rdata));
        if (!b_seen)
          $display("indirect: STATUS reads %08h while a command is in progress", s_axi_rdata);
      end
      if (s_axi_awvalid && s_axi_awready) aw_open = 1'b0;
      if (s_axi_wvalid && s_axi_wready)   w_open  = 1'b0;
      if (s_axi_arvalid && s_axi_arready) ar_open = 1'b0;
      if (!aw_open && !w_open && !ar_started) begin
        s_axi_araddr = REG_STATUS;
        ar_open      = 1'b1;
        ar_started   = 1'b1;
      end
      axi_step();
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (ar_open || (ar_started && !r_seen)) begin
      s_axi_arvalid = ar_open;
      #(quarter_ns);
      if (s_axi_rvalid) r_seen = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_open = 1'b0;
      axi_step();
      waited++;
      if (waited > 800) break;
    end
    s_axi_arvalid = 1'b0;
    if (!b_seen || !r_seen)
      fail("the command or the STATUS read alongside it was not answered");
    reg_expect(REG_STATUS, 32'h4, 32'hF);
  endtask

  task automatic register_checks();
    logic [31:0]  data;
    logic [127:0] result;

    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h4, 32'hF);

    // Read-write registers and byte strobes
    reg_write(REG_IND_ADDR, 32'h0000_5A5A);
    reg_expect(REG_IND_ADDR, 32'h0000_5A5A, 32'h7FFF);
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_IND_DATA0 + 12'(4 * w), 32'hFFFF_FFFF);
      reg_write(REG_IND_DATA0 + 12'(4 * w), 32'h1234_5600 + 32'(w), RESP_OKAY, 4'b0101);
      reg_expect(REG_IND_DATA0 + 12'(4 * w), 32'hFF34_FF00 + 32'(w));
      reg_write(REG_IND_DATA0 + 12'(4 * w), 32'h0000_0000, RESP_OKAY, 4'b1000);
      reg_expect(REG_IND_DATA0 + 12'(4 * w), 32'h0034_FF00 + 32'(w));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_00A5, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0000, 32'hFF);

    // Addresses that decode to nothing, and the write-only command
    reg_read(12'h028, data, RESP_SLVERR);
    reg_read(12'h03C, data, RESP_SLVERR);
    reg_read(12'h060, data, RESP_SLVERR);
    reg_read(12'hFFC, data, RESP_SLVERR);
    reg_read(REG_IND_CMD, data, RESP_SLVERR);
    reg_write(12'h030, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write(12'h800, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_IND_DATA0, 32'h0034_FF00);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFF);

    // Commands that must be refused
    indirect(4, 0, CMD_READ, '0, EXPECT_SLVERR, result);
    reg_expect(REG_STATUS, 32'hC, 32'hF);
    indirect(7, 0, CMD_WRITE, '0, EXPECT_SLVERR, result);
    indirect(KIND_COUNTER, 5, 3, '0, EXPECT_SLVERR, result);
    indirect(KIND_COUNTER, 5, CMD_ACK, '0, EXPECT_SLVERR, result);
    indirect(KIND_MA, 5, CMD_ACK, '0, EXPECT_SLVERR, result);
    indirect(KIND_THRESHOLD, 5, CMD_ACK, '0, EXPECT_SLVERR, result);
    indirect_read(KIND_COUNTER, 5);
    reg_expect(REG_STATUS, 32'h4, 32'hF);
    busy_during_command();
    read_only_writes("after reset");
    data_words_by_command();
  endtask

  // Writes to ID, STATUS and DEFECT_FIRST are answered OKAY and change nothing
  task automatic read_only_writes(string where);
    logic [31:0] status;
    logic [31:0] address;
    logic [31:0] enable;
    logic [31:0] pending;
    logic [31:0] first [BANKS];
    logic [31:0] values [3];

    reg_read(REG_STATUS, status);
    reg_read(REG_IND_ADDR, address);
    reg_read(REG_IRQ_ENABLE, enable);
    reg_read(REG_IRQ_PENDING, pending);
    for (int b = 0; b < BANKS; b++)
      reg_read(REG_DEFECT_FIRST + 12'(4 * b), first[b]);
    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_1FFF};
    foreach (values[v]) begin
      reg_write(REG_ID, values[v]);
      reg_write(REG_STATUS, values[v]);
      for (int b = 0; b < BANKS; b++)
        reg_write(REG_DEFECT_FIRST + 12'(4 * b), values[v] ^ 32'(b));
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF, RESP_OKAY, 4'b0001);

    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, status);
    reg_expect(REG_IND_ADDR, address);
    reg_expect(REG_IRQ_ENABLE, enable);
    reg_expect(REG_IRQ_PENDING, pending);
    for (int b = 0; b < BANKS; b++)
      reg_expect(REG_DEFECT_FIRST + 12'(4 * b), first[b]);
    check_data_words();
    $display("indirect: writes to read-only registers %s were ignored", where);
  endtask

  task automatic check_data_words();
    logic [31:0] word;
    for (int w = 0; w < 4; w++)
      reg_read(REG_IND_DATA0 + 12'(4 * w), word);
  endtask

  task automatic fill_data_words(logic [31:0] seed_word);
    for (int w = 0; w < 4; w++)
      reg_write(REG_IND_DATA0 + 12'(4 * w), seed_word ^ (32'h1111_1111 * 32'(w + 1)));
  endtask

  // The data words after every kind of command, from known contents
  task automatic data_words_by_command();
    longint checks_before;
    int     mep;
    int     index [4];
    mep           = mep_of(4, 321);
    index         = '{2 * HANDLES + 77, mep, mep, (4 << 3) | 6};
    checks_before = word_checks;
    for (int kind = KIND_MA; kind <= KIND_THRESHOLD; kind++) begin
      fill_data_words(32'hA5C3_0000 + 32'(kind));
      indirect_read(kind, index[kind]);
      check_data_words();
    end
    fill_data_words(32'h5A3C_0001);
    indirect_write(KIND_COUNTER, mep, {32'h5A3C_0001 ^ 32'h4444_4444, 32'h5A3C_0001 ^ 32'h3333_3333,
                                       32'h5A3C_0001 ^ 32'h2222_2222, 32'h5A3C_0001 ^ 32'h1111_1111});
    check_data_words();
    fill_data_words(32'h0F0F_0002);
    indirect_write(KIND_SESSION, mep, {64'd0, session_of(mep, 0)});
    check_data_words();
    fill_data_words(32'h3C3C_0003);
    indirect_ack(mep, 3'b000, 32'h3C3C_0003 ^ 32'h1111_1111);
    check_data_words();
    fill_data_words(32'h6969_0004);
    ma_write(2, 77, mep_entry(mep, 2, 1'b0));
    check_data_words();
    fill_data_words(32'h9696_0005);
    indirect_write(KIND_THRESHOLD, (4 << 3) | 6, {100'd0, thresholds[4][6]});
    check_data_words();
    fill_data_words(32'hC3A5_0006);
    indirect_read(KIND_MA, 2 * HANDLES + 77);
    check_data_words();
    $display("indirect: %0d data words compared after commands", word_checks - checks_before);
    if (word_checks - checks_before < 40)
      fail($sformatf("only %0d data words were compared after commands", word_checks - checks_before));
  endtask

  // flags are rdi, error_ccm and loc, as in DEFECT_FIRST [14:12]
  task automatic defect_first(int bank, int mep, logic [2:0] flags, string where);
    logic [31:0] first;
    reg_read(REG_DEFECT_FIRST + 12'(4 * bank), first);
    if (first[31] != 1'b1 || first[11:0] != 12'(mep) || first[14:12] != flags)
      fail($sformatf("%s: DEFECT_FIRST%0d is %08h, expected MEP %03h with flags %03b and pending",
                     where, bank, first, mep, flags));
  endtask

  task automatic every_kind_during_traffic();
    int        mep;
    int        handle;
    ma_entry_t entry;
    session_t  session;

    // Every code rewritten with its own value in ascending order and read
    // below. A write that also loads a second code shows only if the two
    // values differ, so the values of one bank are checked first.
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 8; c++)
        for (int other = 0; other < c; other++)
          if (thresholds[b][c] == thresholds[b][other])
            fail($sformatf("bank %0d codes %0d and %0d hold the same threshold", b, other, c));
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 8; c++)
        indirect_write(KIND_THRESHOLD, (b << 3) | c, {100'd0, thresholds[b][c]});

    // Thresholds of every bank, then a rewrite away from the defect bank
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 8; c++)
        indirect_read(KIND_THRESHOLD, (b << 3) | c);
    for (int b = 0; b < BANKS; b++) begin
      if (b == 3)
        continue;
      indirect_write(KIND_THRESHOLD, (b << 3) | 5, 128'h0FFF_FFFF);
      indirect_write(KIND_THRESHOLD, (b << 3) | 5, 128'h0000_1234);
      indirect_read(KIND_THRESHOLD, (b << 3) | 5);
    end

    // Each lane's copy of one handle, overwritten with cleared bits
    for (int l = 0; l < LANES; l++) begin
      ma_write(l, 900, ma_entry_t'(32'hFFFF_FFFF));
      indirect_read(KIND_MA, l * HANDLES + 900);
    end
    for (int l = 0; l < LANES; l++) begin
      ma_write(l, 900, mep_entry(mep_of(l * 2, 300 + l), l, l % 2 == 1));
      indirect_read(KIND_MA, l * HANDLES + 900);
    end

    // Counters and sessions overwritten with cleared bits
    for (int i = 0; i < 8; i++) begin
      mep = mep_of(i, 200 + 7 * i);
      indirect_write(KIND_COUNTER, mep, '1);
      indirect_read(KIND_COUNTER, mep);
      indirect_write(KIND_COUNTER, mep, {32'h0000_0001, 32'h8000_0000, 32'h0F0F_0F0F, 32'h0000_0000});
      indirect_read(KIND_COUNTER, mep);
      session          = '1;
      session.interval = 3'd0;
      indirect_write(KIND_SESSION, mep, {64'd0, session});
      indirect_read(KIND_SESSION, mep);
      session          = '0;
      session.spare    = 16'hA5A5;
      session.rmep     = 13'h1555;
      indirect_write(KIND_SESSION, mep, {64'd0, session});
      indirect_read(KIND_SESSION, mep);
    end

    // Endpoints under lane traffic. The acknowledges name every defect,
    // because bank 3 must stay quiet until its second endpoint reports.
    foreach (routes[i]) begin
      if (i % 3 != 0)
        continue;
      mep = routes[i].mep;
      indirect_read(KIND_COUNTER, mep);
      indirect_write(KIND_COUNTER, mep, random_counter());
      indirect_read(KIND_SESSION, mep);
      indirect_ack(mep, 3'b111);
    end

    // MA rewrite under lookups of the same handle on that lane
    handle = routes[0].handle;
    entry  = ma_model[0][handle];
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        entry.mep_level = entry.mep_level + 3'd1;
      else
        entry.mep = entry.mep ^ 12'h201;
      for (int j = 0; j < 6; j++)
        push(0, make_descriptor(0, handle, j % 2 == 0 ? K_CCM_RX : K_LMM));
      wait_cycles(2);
      ma_write(0, handle, entry);
      indirect_read(KIND_MA, handle);
    end
  endtask

  // A threshold write in slot 63 lands in the cycle in which the sweeper looks
  // up the threshold of its visit at 64. Each write rewrites code c with its own
  // value ahead of a session with interval c + 4, whose timer is at threshold c,
  // so the visit must leave loc clear whichever slot the write took.
  // THRESHOLD_LEAD puts the IND_CMD handshake nine cycles ahead of the visit,
  // which the design reserves at tick 59. The specification does not fix that
  // delay, so the writes are also spread an aclk either side.
  localparam int THRESHOLD_LEAD = 12;

  task automatic thresholds_at_visits();
    int           entry;
    int           bank;
    int           code;
    int           mep;
    int           visits;
    int           nearest;
    int           farthest;
    longint       when;
    session_t     session;
    logic [127:0] result;
    int           visit_mep  [$];
    int           visit_code [$];
    longint       visit_time [$];
    int           shifts     [4];

    // Issue times an aclk either side of the aim and twice at it, in every bank
    shifts   = '{0, -2, 2, 0};
    visits   = 4 * BANKS;
    nearest  = 1000;
    farthest = 0;
    entry    = entry_visited_after(cycle + 60 * visits + 400);
    while (visit_mep.size() < visits && entry < BANK_ENTRIES) begin
      bank = visit_mep.size() % BANKS;
      code = (visit_mep.size() / BANKS + bank) % 4;
      mep  = mep_of(bank, entry);
      entry++;
      if (endpoints.exists(mep) || thresholds[bank][code] + 28'd2 >= thresholds[bank][code + 4])
        continue;
      session       = session_of(mep, code + 4);
      session.timer = thresholds[bank][code];
      indirect_write(KIND_SESSION, mep, {64'd0, session});
      visit_mep.push_back(mep);
      visit_code.push_back(code);
      visit_time.push_back(visit_of(mep));
    end
    if (visit_mep.size() < visits || cycle > visit_time[0] - 2 * THRESHOLD_LEAD)
      fail($sformatf("threshold writes: %0d of %0d visits set up by cycle %0d", visit_mep.size(), visits, cycle));

    // IND_ADDR and IND_DATA0 are set up first, so only IND_CMD is timed
    foreach (visit_mep[j]) begin
      bank = visit_mep[j] / BANK_ENTRIES;
      code = visit_code[j];
      when = visit_time[j] - THRESHOLD_LEAD + shifts[j / BANKS];
      reg_write(REG_IND_ADDR, {17'd0, 3'(KIND_THRESHOLD), 12'((bank << 3) | code)});
      reg_write(REG_IND_DATA0, {4'd0, thresholds[bank][code]});
      if (cycle >= when)
        fail($sformatf("threshold write for the visit at cycle %0d started late", visit_time[j]));
      wait_window(when);
      indirect(KIND_THRESHOLD, (bank << 3) | code, CMD_WRITE, {100'd0, thresholds[bank][code]},
               EXPECT_OKAY, result, 1'b1);
      if (visit_time[j] - axi_cmd_window < nearest)  nearest  = int'(visit_time[j] - axi_cmd_window);
      if (visit_time[j] - axi_cmd_window > farthest) farthest = int'(visit_time[j] - axi_cmd_window);
    end
    $display("indirect: %0d threshold writes taken %0d to %0d cycles ahead of a visit in their bank",
             visit_mep.size(), nearest, farthest);

    wait_cycles(2 * TICKS);
    foreach (visit_mep[j])
      indirect_read(KIND_SESSION, visit_mep[j]);
  endtask

  // An endpoint of macro pair 1 in bank 0 has a MEP index from 100h to 1FFh,
  // which sets bit 8 of the event's entry. Its timer is written one below the
  // threshold for the visit to raise loss of continuity.
  task automatic upper_pair_defect();
    int          entry;
    int          mep;
    longint      visit;
    session_t    session;
    logic [31:0] first;

    entry = entry_visited_after(cycle + 600);
    if (entry < BANK_ENTRIES / 2 + 16)
      entry = BANK_ENTRIES / 2 + 16;
    if (entry >= BANK_ENTRIES) begin
      fail($sformatf("no pair 1 entry of bank 0 is visited before the sweep ends, cycle %0d", cycle));
      return;
    end
    mep   = mep_of(0, entry);
    visit = visit_of(mep);
    $display("indirect: MEP %03h of pair 1 visited near cycle %0d", mep, visit);

    if (irq_pending_model[0])
      clear_pending(0);
    session       = session_of(mep, 4);
    session.timer = thresholds[0][4] - 28'd1;
    indirect_write(KIND_SESSION, mep, {64'd0, session});
    wait_window(visit + 100);
    check_irq("after the pair 1 visit");
    defect_first(0, mep, 3'b001, "after the pair 1 visit");
    service_defect(0, first);
    wait_cycles(16);
    check_irq("after the pair 1 defect was cleared");
  endtask

  task automatic test_indirect();
    int          bank;
    int          k;
    int          first_mep;
    int          second_mep;
    int          quiet_mep;
    int          timer_mep;
    int          error_mep;
    int          rdi_mep;
    longint      first_visit_window;
    session_t    session;
    descriptor_t descriptor;
    logic [31:0] first;

    watchdog_cycles = 300000;
    start_up(24);
    register_checks();

    // Two endpoints of one bank that lose continuity in the same sweep, one
    // with an error CCM, one with remote defect, and two that must stay quiet
    bank               = 3;
    k                  = entry_visited_after(cycle + 1200);
    first_mep          = mep_of(bank, k);
    second_mep         = mep_of(bank, k + 1);
    quiet_mep          = mep_of(6, k + 2);
    timer_mep          = mep_of(6, k + 3);
    error_mep          = mep_of(5, k + 2);
    rdi_mep            = mep_of(7, k + 3);
    first_visit_window = visit_of(first_mep);
    $display("indirect: MEP %03h and %03h visited near cycles %0d and %0d",
             first_mep, second_mep, first_visit_window, first_visit_window + TICKS);
    indirect_write(KIND_THRESHOLD, (bank << 3) | 1, 128'd1);
    indirect_read(KIND_THRESHOLD, (bank << 3) | 1);
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    indirect_write(KIND_SESSION, first_mep, {64'd0, session_of(first_mep, 1)});
    indirect_write(KIND_SESSION, second_mep, {64'd0, session_of(second_mep, 1)});
    session     = session_of(quiet_mep, 0);
    session.loc = 1'b1;
    indirect_write(KIND_SESSION, quiet_mep, {64'd0, session});
    indirect_write(KIND_SESSION, timer_mep, {64'd0, session_of(timer_mep, 4)});
    indirect_write(KIND_SESSION, error_mep, {64'd0, session_of(error_mep, 5)});
    indirect_write(KIND_SESSION, rdi_mep, {64'd0, session_of(rdi_mep, 4)});
    route(0, 100, error_mep, 3, 1'b0);
    route(0, 101, rdi_mep, 3, 1'b0);
    descriptor = make_descriptor(0, 100, K_CCM_RX_BAD);
    push(0, descriptor);
    descriptor = make_descriptor(0, 101, K_CCM_RX);
    descriptor.lm[15:13] = 3'd4;
    descriptor.lm[16]    = 1'b1;
    push(0, descriptor);
    drain("defect set-up");
    routes.delete();
    if (cycle > first_visit_window - 64)
      fail("defect set-up ran past the first visit");
    check_irq("before the visits");

    wait_window(first_visit_window + 3 * TICKS + 100);
    check_irq("after the visits");
    defect_first(bank, first_mep, 3'b001, "after the visits");
    defect_first(5, error_mep, 3'b010, "after the visits");
    defect_first(7, rdi_mep, 3'b100, "after the visits");
    if (!irq)
      fail("irq is 0 with a pending enabled defect");
    read_only_writes("with defects pending");
    defect_first(bank, first_mep, 3'b001, "after writes to read-only registers");
    service_defect(bank, first);
    service_defect(5, first);
    service_defect(7, first);
    wait_cycles(16);
    check_irq("after the first defects were cleared");
    if (irq)
      fail("irq stays 1 after every pending bit was cleared");

    // Every kind of entry while the lanes run
    for (int l = 0; l < LANES; l++)
      for (int h = 0; h < 8; h++)
        route(l, h, mep_of(h, 100 + 8 * l + h), h, (l + h) % 2 == 1, 8'(1 << h));
    for (int i = 0; i < 4; i++)
      indirect_write(KIND_SESSION, routes[i * 9].mep, {64'd0, session_of(routes[i * 9].mep, 5)});
    check_other_lanes = 1'b1;
    fork
      keep_fed(4'hF, 0, 8, 9000, 1'b0, 10);
      every_kind_during_traffic();
    join
    check_other_lanes = 1'b0;
    drain("indirect traffic");
    readback_routes();
    check_irq("after traffic");
    for (int i = 0; i < BANKS; i++)
      if (i != bank && irq_pending_model[i])
        clear_pending(i);
    thresholds_at_visits();
    check_irq("after the threshold writes");
    upper_pair_defect();

    // The second endpoint reports at its next visit
    wait_window(first_visit_window + SWEEP_LENGTH + TICKS + 100);
    check_irq("after the second sweep");
    defect_first(bank, second_mep, 3'b001, "after the second sweep");
    service_defect(bank, first);
    wait_cycles(16);
    check_irq("after the second defect was cleared");
    for (int i = 0; i < BANKS; i++)
      if (irq_pending_model[i])
        clear_pending(i);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    readback(first_mep);
    readback(second_mep);
    readback(quiet_mep);
    readback(timer_mep);
    readback(error_mep);
    readback(rdi_mep);

    // Acknowledges that name too few defects, from a new sweep
    core_reset(RST_MIN_CLK);
    wait_walk();
    acknowledge_flow();
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledges against the defects that software was shown
  // ---------------------------------------------------------------------------
  // Four sessions, one per bank from 4 to 7, visited 16 entries apart so that
  // each step is done before the next visit. Every one starts with loc set.
  //   0  MEP 819h: error_ccm rises after the loc event
  //   1  MEP A29h: a matching CCM with RDI clears loc and raises rdi
  //   2  MEP C39h: error_ccm rises and the next visit repeats the event while
  //      the pending bit is still set, so DEFECT_FIRST still shows loc alone
  //   3  MEP E49h: loc and error_ccm both set, named in full at the first try
  localparam int ACK_CASES = 4;

  function automatic int ack_mep(int which);
    return mep_of(4 + which, 16 * which + 'h19);
  endfunction

  function automatic descriptor_t ack_ccm(int handle, logic [12:0] rmep, logic rdi);
    descriptor_t descriptor;
    descriptor           = '0;
    descriptor.handle    = 10'(handle);
    descriptor.eth_class = CLASS_CFM;
    descriptor.level     = 3'd2;
    descriptor.opcode    = OP_CCM;
    descriptor.dir       = 1'b0;
    descriptor.seq       = rand32();
    descriptor.lm        = {15'd0, rdi, 3'd1, rmep};
    return descriptor;
  endfunction

  // IRQ_PENDING[bank], irq with that bank alone enabled, DEFECT_FIRST and the
  // session's DATA1 (ack, rdi, error_ccm, loc in [15:12])
  task automatic ack_observe(int mep, logic pending, logic [2:0] flags, logic [31:0] data1, string where);
    int           bank;
    logic [31:0]  value;
    logic [127:0] result;

    bank = mep / BANK_ENTRIES;
    reg_read(REG_IRQ_PENDING, value);
    if (value[bank] != pending)
      fail($sformatf("%s: IRQ_PENDING[%0d] is %0d, expected %0d", where, bank, value[bank], pending));
    reg_write(REG_IRQ_ENABLE, 32'(1 << bank));
    wait_cycles(16);
    if (irq !== pending)
      fail($sformatf("%s: irq is %0d with bank %0d alone enabled, expected %0d", where, irq, bank, pending));
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    reg_read(REG_DEFECT_FIRST + 12'(4 * bank), value);
    if (value != {pending, 16'd0, flags, 12'(mep)})
      fail($sformatf("%s: DEFECT_FIRST%0d is %08h, expected %08h", where, bank, value,
                     {pending, 16'd0, flags, 12'(mep)}));
    indirect(KIND_SESSION, mep, CMD_READ, '0, EXPECT_OKAY, result);
    if (result[63:32] != data1)
      fail($sformatf("%s: session read of MEP %03h gives DATA1 %08h, expected %08h", where, mep,
                     result[63:32], data1));
  endtask

  // The last case writes DEFECT_FIRST whole to IND_DATA0 and ones to
  // IND_DATA1, whose other bits the acknowledge must ignore and keep.
  task automatic ack_service(int which, string where);
    logic [31:0] first;
    int          bank;

    bank = ack_mep(which) / BANK_ENTRIES;
    if (which != 3) begin
      service_defect(bank, first);
      return;
    end
    reg_read(REG_DEFECT_FIRST + 12'(4 * bank), first);
    reg_write(REG_IND_DATA1, 32'hFFFF_FFFF);
    indirect_ack(int'(first[11:0]), first[14:12], first);
    reg_expect(REG_IND_DATA0, first);
    reg_expect(REG_IND_DATA1, 32'hFFFF_FFFF);
    clear_pending(bank);
  endtask

  // One case at its visit of one sweep, 40 cycles after the visit
  task automatic ack_step(int which, int sweep);
    int    mep;
    string where;

    mep   = ack_mep(which);
    where = $sformatf("acknowledge case %0d, sweep %0d", which, sweep);
    case (which)
      0: case (sweep)
        0: begin
          push(0, ack_ccm(0, 13'd322, 1'b0));
          drain(where);
          ack_observe(mep, 1'b1, 3'b001, 32'h0000_3000, {where, ", after the CCM"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b001, 32'h0000_3000, {where, ", after loc was acknowledged"});
        end
        1: begin
          ack_observe(mep, 1'b1, 3'b011, 32'h0000_3000, {where, ", at the visit"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", after both were acknowledged"});
        end
        default: ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", at the visit"});
      endcase
      1: case (sweep)
        0: begin
          push(0, ack_ccm(1, 13'd321, 1'b1));
          drain(where);
          ack_observe(mep, 1'b1, 3'b001, 32'h0000_4000, {where, ", after the CCM"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b001, 32'h0000_4000, {where, ", after loc was acknowledged"});
        end
        1: begin
          ack_observe(mep, 1'b1, 3'b100, 32'h0000_4000, {where, ", at the visit"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b100, 32'h0000_C000, {where, ", after rdi was acknowledged"});
        end
        default: ack_observe(mep, 1'b0, 3'b100, 32'h0000_C000, {where, ", at the visit"});
      endcase
      2: case (sweep)
        0: begin
          push(0, ack_ccm(2, 13'd322, 1'b0));
          drain(where);
          ack_observe(mep, 1'b1, 3'b001, 32'h0000_3000, {where, ", after the CCM"});
        end
        1: begin
          ack_observe(mep, 1'b1, 3'b001, 32'h0000_3000, {where, ", at the repeated visit"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b001, 32'h0000_3000, {where, ", after loc was acknowledged"});
        end
        2: begin
          ack_observe(mep, 1'b1, 3'b011, 32'h0000_3000, {where, ", at the visit"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", after both were acknowledged"});
        end
        default: ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", at the visit"});
      endcase
      default: case (sweep)
        0: begin
          ack_observe(mep, 1'b1, 3'b011, 32'h0000_3000, {where, ", at the visit"});
          ack_service(which, where);
          ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", after both were acknowledged"});
        end
        default: ack_observe(mep, 1'b0, 3'b011, 32'h0000_B000, {where, ", at the visit"});
      endcase
    endcase
  endtask

  task automatic acknowledge_flow();
    int          mep;
    longint      when;
    logic [31:0] pending;
    session_t    session;

    reg_write(REG_IRQ_PENDING, 32'h0000_00FF);
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    for (int which = 0; which < ACK_CASES; which++) begin
      mep               = ack_mep(which);
      session           = '0;
      session.rmep      = 13'd321;
      session.interval  = 3'd1;
      session.loc       = 1'b1;
      session.error_ccm = which == 3;
      indirect_write(KIND_SESSION, mep, {64'd0, session});
      ma_write(0, which, mep_entry(mep, 2, 1'b0));
    end
    $display("acknowledge: MEP %03h, %03h, %03h and %03h visited from cycle %0d", ack_mep(0), ack_mep(1),
             ack_mep(2), ack_mep(3), visit_of(ack_mep(0)));
    if (cycle > visit_of(ack_mep(0)) - 64)
      fail("acknowledge set-up ran past the first visit");
    reg_expect(REG_IRQ_PENDING, 32'h0, 32'hFF);
    expect_irq(1'b0, "acknowledge, before the visits");

    // Three sweeps after the first event, every step 40 cycles after its visit
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int which = 0; which < ACK_CASES; which++) begin
        when = visit_of(ack_mep(which)) + longint'(sweep) * SWEEP_LENGTH + 40;
        if (cycle > when)
          fail($sformatf("acknowledge case %0d, sweep %0d started at cycle %0d, after %0d", which, sweep,
                         cycle, when));
        wait_window(when);
        ack_step(which, sweep);
      end
    end
    reg_read(REG_IRQ_PENDING, pending);
    $display("acknowledge: IRQ_PENDING %02h after the last sweep", pending[7:0]);
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_acknowledge();
    watchdog_cycles = 230000;
    start_up(24);
    acknowledge_flow();
  endtask

  // ---------------------------------------------------------------------------
  // test=resets
  // ---------------------------------------------------------------------------
  task automatic set_up_resets();
    routes.delete();
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 4; h++)
        route(l, h, mep_of(1, 64 * l + h), 2, 1'b0);
      for (int h = 4; h < 12; h++)
        route(l, h, mep_of(h - 4, 32 * l + h), 3, 1'b1);
    end
  endtask

  // After rst_n: commands are refused until the walk ends, and the first one taken is right.
  // IND_ADDR keeps its value through rst_n, so only IND_CMD is repeated.
  task automatic first_command_after_walk(int mep);
    logic [127:0] result;
    int           tries;
    reg_write(REG_IND_ADDR, {17'd0, 3'(KIND_COUNTER), 12'(mep)});
    tries = 0;
    do begin
      indirect(KIND_COUNTER, mep, CMD_READ, '0, EXPECT_ANY, result, 1'b1);
      tries++;
    end while (last_resp != RESP_OKAY && tries < 400);
    if (last_resp != RESP_OKAY)
      fail("no indirect command was taken after the clear walk");
    if (!calibrated)
      fail("an indirect command was taken before lane ready rose after the clear walk");
  endtask

  int defect_mep;

  // AXI registers keep their values through rst_n, checked while the walk runs
  task automatic core_reset_during_traffic(int length, string what);
    fork
      keep_fed(4'hF, 0, 4, 200 + length + 40, 1'b1);
      begin
        wait_cycles(200);
        $display("resets: %s at cycle %0d", what, cycle);
        core_reset(length);
      end
    join
    reg_expect(REG_IND_DATA1, 32'hCAFE_0001);
    reg_expect(REG_IRQ_ENABLE, 32'h85, 32'hFF);
    reg_expect(REG_IRQ_PENDING, 32'h04, 32'hFF);
    defect_first(2, defect_mep, 3'b001, "during the walk after rst_n");
    if (!irq)
      fail("irq fell when rst_n cleared the clk domain");
    first_command_after_walk(routes[0].mep);
    drain(what);
  endtask

  // One lane alone on bank 0 is held back by the bank's port, and rst_n lands
  // while its queue there holds as many requests as the scheduler allows. The
  // endpoint must read as cleared after the walk, and no request from before
  // the reset may answer or update it later.
  task automatic core_reset_with_bank_queue(int lane, int windows);
    int     mep;
    longint taken;

    mep = mep_of(0, 32 * lane + 4);
    ma_write(lane, 4, mep_entry(mep, 3, 1'b1));
    fork
      keep_fed(1 << lane, 4, 1, windows + RST_MIN_CLK + 40, 1'b1);
      begin
        wait_cycles(windows - 64);
        taken = accepted_lane[lane];
        wait_cycles(64);
        taken = accepted_lane[lane] - taken;
        core_reset(RST_MIN_CLK);
      end
    join
    $display("resets: rst_n with lane %0d on bank 0, %0d descriptors taken in the last 64 cycles", lane, taken);
    if (taken > 40)
      fail($sformatf("lane %0d took %0d descriptors in 64 cycles, so bank 0 did not hold it back", lane, taken));

    first_command_after_walk(mep);
    readback(mep);
    ma_write(lane, 4, mep_entry(mep, 3, 1'b1));
    for (int i = 0; i < 8; i++)
      push(lane, make_descriptor(lane, 4, bank_kind()));
    drain("requests after rst_n on bank 0");
    readback(mep);
  endtask

  // Read and write requests stay valid across aresetn and are taken once it ends
  task automatic held_valid_through_aresetn();
    logic ar_open;
    logic aw_open;
    logic w_open;
    logic r_seen;
    logic b_seen;
    int   waited;
    axi_step();
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr  = REG_IND_DATA2;
    s_axi_wdata   = 32'h5EED_0002;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    axi_epoch++;
    aresetn           = 1'b0;
    axi_reset_window  = cycle;
    irq_pending_model = '0;
    irq_enable_model  = '0;
    words_forget();
    wait_cycles(2 * ARESET_MIN_ACLK);
    aresetn = 1'b1;
    ar_open = 1'b1;
    aw_open = 1'b1;
    w_open  = 1'b1;
    r_seen  = 1'b0;
    b_seen  = 1'b0;
    waited  = 0;
    while (!(r_seen && b_seen) && waited < 200) begin
      axi_step();
      s_axi_arvalid = ar_open;
      s_axi_awvalid = aw_open;
      s_axi_wvalid  = w_open;
      #(quarter_ns);
      if (s_axi_rvalid) begin
        if (ar_open || r_seen)
          fail("RVALID without an accepted read after aresetn");
        if (s_axi_rdata != ID_VALUE || s_axi_rresp != RESP_OKAY)
          fail($sformatf("read held through aresetn gave %08h response %0d", s_axi_rdata, s_axi_rresp));
        r_seen = 1'b1;
      end
      if (s_axi_bvalid) begin
        if (aw_open || w_open || b_seen)
          fail("BVALID without an accepted write after aresetn");
        if (s_axi_bresp != RESP_OKAY)
          fail($sformatf("write held through aresetn answered %0d", s_axi_bresp));
        b_seen = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) ar_open = 1'b0;
      if (s_axi_awvalid && s_axi_awready) aw_open = 1'b0;
      if (s_axi_wvalid && s_axi_wready)   w_open  = 1'b0;
      waited++;
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!(r_seen && b_seen))
      fail("requests held through aresetn were not answered");
    reg_expect(REG_IND_DATA2, 32'h5EED_0002);
  endtask

  // ---------------------------------------------------------------------------
  // Defect events at both aclk phases
  // ---------------------------------------------------------------------------
  // Every sweeper visit lies a fixed, even number of clk cycles after the edge
  // that releases rst_n, so the aclk level at that edge sets the aclk phase of
  // every defect event until the next core reset.
  task automatic core_reset_at_aclk(logic level);
    @(negedge clk);
    if (aclk !== level)
      @(negedge clk);
    core_reset(RST_MIN_CLK);
    if (aclk !== level)
      fail($sformatf("rst_n was released with aclk at %0d, not %0d", aclk, level));
  endtask

  function automatic session_t defect_session(int mep, logic [2:0] flags);
    session_t session;
    session           = session_of(mep, 4);
    session.loc       = flags[0];
    session.error_ccm = flags[1];
    session.rdi       = flags[2];
    return session;
  endfunction

  task automatic expect_irq(logic value, string where);
    wait_cycles(16);
    if (irq !== value)
      fail($sformatf("%s: irq is %0d, expected %0d", where, irq, value));
  endtask

  // Two defective endpoints in every bank, the first set visited well ahead
  // of the second. The odd banks are cleared between the two without an
  // acknowledge, so their second event must raise the bit again and replace
  // DEFECT_FIRST, while the even banks keep their first endpoint.
  task automatic defects_at_aclk(logic level);
    int          entry;
    int          first_mep    [BANKS];
    int          second_mep   [BANKS];
    logic [2:0]  first_flags  [BANKS];
    logic [2:0]  second_flags [BANKS];
    longint      first_done;
    longint      second_start;
    longint      second_done;
    string       where;

    core_reset_at_aclk(level);
    wait_walk();
    reg_write(REG_IRQ_PENDING, 32'h0000_00FF);
    reg_write(REG_IRQ_ENABLE, 32'h0000_00A5);

    // Sessions with their defects already set and not acknowledged. The
    // flags move with the level, so no bank reads the same DEFECT_FIRST at
    // both levels.
    entry = entry_visited_after(cycle + 1200);
    for (int b = 0; b < BANKS; b++) begin
      first_mep[b]    = mep_of(b, entry + b % 3);
      second_mep[b]   = mep_of(b, entry + 8 + b % 2);
      first_flags[b]  = 3'(1 + (b + 5 * level) % 7);
      second_flags[b] = 3'(1 + (b + 3 + 5 * level) % 7);
    end
    first_done   = visit_of(mep_of(0, entry + 2)) + 100;
    second_start = visit_of(mep_of(0, entry + 8));
    second_done  = visit_of(mep_of(0, entry + 9)) + 100;
    $display("resets: rst_n released at aclk %0d, defect visits near cycles %0d and %0d",
             level, visit_of(mep_of(0, entry)), second_start);
    for (int b = 0; b < BANKS; b++) begin
      indirect_write(KIND_SESSION, first_mep[b], {64'd0, defect_session(first_mep[b], first_flags[b])});
      indirect_write(KIND_SESSION, second_mep[b], {64'd0, defect_session(second_mep[b], second_flags[b])});
    end
    if (cycle > visit_of(mep_of(0, entry)) - 64)
      fail($sformatf("defect set-up at aclk %0d ran past the first visit", level));
    where = $sformatf("aclk %0d, before the visits", level);
    check_irq(where);
    reg_expect(REG_IRQ_PENDING, 32'h0, 32'hFF);
    expect_irq(1'b0, where);

    // First event of every bank
    wait_window(first_done);
    where = $sformatf("aclk %0d, after the first visits", level);
    check_irq(where);
    reg_expect(REG_IRQ_PENDING, 32'hFF, 32'hFF);
    for (int b = 0; b < BANKS; b++)
      defect_first(b, first_mep[b], first_flags[b], where);
    expect_irq(1'b1, where);

    // Odd banks cleared, enable moved onto them
    reg_write(REG_IRQ_PENDING, 32'h0000_00AA);
    reg_write(REG_IRQ_ENABLE, 32'h0000_00AA);
    where = $sformatf("aclk %0d, after the odd banks were cleared", level);
    reg_expect(REG_IRQ_PENDING, 32'h55, 32'hFF);
    for (int b = 1; b < BANKS; b += 2)
      reg_expect(REG_DEFECT_FIRST + 12'(4 * b), {17'd0, first_flags[b], 12'(first_mep[b])});
    expect_irq(1'b0, where);
    if (cycle > second_start - IRQ_TOL)
      fail($sformatf("the clear at aclk %0d ran past the second visits", level));

    // Second event of every bank
    wait_window(second_done);
    where = $sformatf("aclk %0d, after the second visits", level);
    check_irq(where);
    reg_expect(REG_IRQ_PENDING, 32'hFF, 32'hFF);
    for (int b = 0; b < BANKS; b++) begin
      if (b % 2 == 0)
        defect_first(b, first_mep[b], first_flags[b], where);
      else
        defect_first(b, second_mep[b], second_flags[b], where);
    end
    expect_irq(1'b1, where);

    reg_write(REG_IRQ_PENDING, 32'h0000_00FF);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_PENDING, 32'h0, 32'hFF);
    expect_irq(1'b0, $sformatf("aclk %0d, after every bank was cleared", level));
  endtask

  task automatic test_resets();
    logic [127:0] result;
    int           mep;
    longint       visit;

    watchdog_cycles = 40000;
    start_up(RST_MIN_CLK);
    set_up_resets();

    // A pending defect that rst_n must keep and aresetn must clear
    defect_mep = mep_of(2, entry_visited_after(cycle + 700));
    foreach (routes[i])
      if (routes[i].mep == defect_mep)
        defect_mep++;
    visit      = visit_of(defect_mep);
    indirect_write(KIND_THRESHOLD, (2 << 3) | 1, 128'd1);
    indirect_write(KIND_SESSION, defect_mep, {64'd0, session_of(defect_mep, 1)});
    keep_fed(4'hF, 0, 12, 300, 1'b0);
    drain("before resets");
    wait_window(visit + 100);
    check_irq("before resets");
    defect_first(2, defect_mep, 3'b001, "before resets");
    reg_write(REG_IND_DATA1, 32'hCAFE_0001);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0085);

    // rst_n alone with full queues and valid held high
    core_reset_during_traffic(RST_MIN_CLK, "rst_n alone with full queues");
    keep_fed(4'hF, 0, 12, 60, 1'b0);
    drain("invalid entries after rst_n");
    for (int l = 0; l < LANES; l++)
      core_reset_with_bank_queue(l, 150 + 3 * l);
    set_up_resets();
    keep_fed(4'hF, 0, 12, 300, 1'b1);
    drain("after rst_n");
    readback_routes();

    // STATUS and refused commands while rst_n is held
    fork
      core_reset(120);
      begin
        wait_cycles(20);
        reg_expect(REG_STATUS, 32'h2, 32'h6);
        reg_expect(REG_ID, ID_VALUE);
        indirect(KIND_COUNTER, 3, CMD_READ, '0, EXPECT_SLVERR, result);
        reg_expect(REG_STATUS, 32'hA, 32'hE);
      end
    join
    first_command_after_walk(routes[1].mep);
    set_up_resets();

    // rst_n alone during an indirect counter read
    mep = routes[2].mep;
    fork
      begin
        indirect(KIND_COUNTER, mep, CMD_READ, '0, EXPECT_ANY, result);
        if (!last_done)
          fail("the indirect read cut off by rst_n never answered");
      end
      begin
        axi_cmd_window = 0;
        while (axi_cmd_window == 0) wait_cycles(1);
        wait_cycles(2);
        core_reset(RST_MIN_CLK);
      end
    join
    first_command_after_walk(mep);
    set_up_resets();

    // aresetn alone during an indirect read, lanes running
    keep_fed(4'hF, 0, 12, 100, 1'b1);
    fork
      keep_fed(4'hF, 0, 12, 300, 1'b1);
      begin
        wait_cycles(20);
        fork
          indirect(KIND_COUNTER, routes[3].mep, CMD_READ, '0, EXPECT_ANY, result);
          begin
            axi_cmd_window = 0;
            while (axi_cmd_window == 0) wait_cycles(1);
            wait_cycles(3);
            axi_reset(2 * ARESET_MIN_ACLK);
          end
        join
        reg_expect(REG_IND_ADDR, 32'h0, 32'h7FFF);
        reg_expect(REG_IND_DATA1, 32'h0);
        reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFF);
        reg_expect(REG_IRQ_PENDING, 32'h0, 32'hFF);
        reg_expect(REG_DEFECT_FIRST + 12'(4 * 2), 32'h0);
        if (irq)
          fail("irq is 1 after aresetn");
        indirect_read(KIND_COUNTER, routes[9].mep);
        indirect_read(KIND_SESSION, routes[9].mep);
      end
    join
    drain("aresetn alone");

    // aresetn with valid held high on the read and write channels
    held_valid_through_aresetn();

    // Both together at the minimum length, in traffic
    fork
      keep_fed(4'hF, 0, 12, 200 + RST_MIN_CLK + 40, 1'b1);
      begin
        wait_cycles(200);
        fork
          core_reset(RST_MIN_CLK);
          axi_reset(RST_MIN_CLK);
        join
      end
    join
    first_command_after_walk(routes[4].mep);
    set_up_resets();
    keep_fed(4'hF, 0, 12, 200, 1'b1);

    // Overlapping, aresetn first and released first
    fork
      keep_fed(4'hF, 0, 12, 200, 1'b1);
      begin
        wait_cycles(50);
        fork
          axi_reset(24);
          begin
            wait_cycles(5);
            core_reset(40);
          end
        join
      end
    join
    first_command_after_walk(routes[5].mep);
    set_up_resets();
    keep_fed(4'hF, 0, 12, 400, 1'b0);
    drain("after both resets");
    readback_routes();

    // Defect events at both aclk phases
    defects_at_aclk(1'b0);
    defects_at_aclk(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // test=handover
  // ---------------------------------------------------------------------------
  task automatic test_handover();
    int length;
    int target;
    int other;
    int guard;

    watchdog_cycles = 60000;
    start_up(24);
    target = mep_of(4, 77);
    other  = mep_of(5, 78);
    guard  = mep_of(0, 0);
    indirect_write(KIND_COUNTER, guard, {32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444});
    indirect_write(KIND_COUNTER, other, {32'h5555_5555, 32'h6666_6666, 32'h7777_7777, 32'h8888_8888});
    ma_write(0, 0, mep_entry(guard, 1, 1'b0));

    // Responses on every lane, whose data must hold through the resets below
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 6; i++)
        push(l, make_descriptor(l, 0, bank_kind()));
    drain("handover traffic");

    // Length of a plain write command, from its handshake to BVALID
    indirect_write(KIND_COUNTER, target, random_counter());
    length = int'(cycle - axi_cmd_window) + 4;
    $display("handover: a counter write takes %0d cycles from IND_CMD to its answer", length - 4);

    // aresetn at each clk cycle of a write and of a read
    for (int delay = 0; delay < length; delay++) begin
      fork
        indirect_write(KIND_COUNTER, target, random_counter(), EXPECT_ANY);
        begin
          axi_cmd_window = 0;
          while (axi_cmd_window == 0) wait_cycles(1);
          wait_cycles(delay);
          axi_reset(2 * ARESET_MIN_ACLK);
        end
      join
      indirect_read(KIND_COUNTER, target);
      indirect_read(KIND_COUNTER, guard);
      indirect_read(KIND_MA, 0);
      fork
        indirect_read(KIND_COUNTER, guard, EXPECT_ANY);
        begin
          axi_cmd_window = 0;
          while (axi_cmd_window == 0) wait_cycles(1);
          wait_cycles(delay);
          axi_reset(2 * ARESET_MIN_ACLK);
        end
      join
      indirect_read(KIND_COUNTER, other);
    end

    // rst_n at each clk cycle of a write and of a read
    for (int delay = 0; delay < 2 * length; delay += 1) begin
      fork
        if (delay % 2 == 0)
          indirect_write(KIND_COUNTER, target, random_counter(), EXPECT_ANY);
        else
          indirect_read(KIND_COUNTER, guard, EXPECT_ANY);
        begin
          axi_cmd_window = 0;
          while (axi_cmd_window == 0) wait_cycles(1);
          wait_cycles(delay / 2);
          core_reset(RST_MIN_CLK);
        end
      join
      first_command_after_walk(target);
      indirect_read(KIND_COUNTER, guard);
      indirect_read(KIND_MA, 0);
    end
    indirect_read(KIND_COUNTER, guard);
    indirect_read(KIND_MA, 0);
  endtask

  // ---------------------------------------------------------------------------
  // test=review
  // ---------------------------------------------------------------------------
  task automatic direction_checks();
    int kinds [$];
    int mep;
    kinds = '{K_DATA_RX, K_DATA_TX, K_CCM_RX, K_CCM_TX, K_LMM, K_LMR, K_ABOVE, K_BELOW, K_LBM, K_LTM, K_CCM_RX_BAD};
    for (int h = 0; h < 2; h++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++)
        foreach (kinds[i])
          push(h * 2, make_descriptor(h * 2, 20 + h, kinds[i]));
      drain("direction");
      for (int dir = 0; dir < 2; dir++) begin
        push(h * 2, make_descriptor(h * 2, 20 + h, dir == 0 ? K_CCM_RX : K_CCM_TX));
        push(h * 2, make_descriptor(h * 2, 20 + h, K_LMM));
      end
      drain("direction");
    end
  endtask

  task automatic bit_clearing_updates();
    descriptor_t descriptor;
    int          mep;
    mep = routes[0].mep;
    indirect_write(KIND_COUNTER, mep, {32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    push(0, make_descriptor(0, 20, K_DATA_TX));
    push(0, make_descriptor(0, 20, K_DATA_RX));
    push(0, make_descriptor(0, 20, K_CCM_TX));
    descriptor     = make_descriptor(0, 20, K_CCM_RX);
    descriptor.seq = 32'h0000_0100;
    push(0, descriptor);
    descriptor     = make_descriptor(0, 20, K_CCM_RX);
    descriptor.seq = 32'h0000_0001;
    push(0, descriptor);
    drain("bit clearing");
    readback(mep);
  endtask

  // Defect flags set by an indirect write stay through lane traffic, and a
  // mismatched CCM adds error_ccm and leaves loc and rdi as they were
  task automatic flags_kept();
    int          mep;
    int          meps [BANKS];
    session_t    session;
    descriptor_t descriptor;
    int          kinds [$];

    kinds = '{K_DATA_RX, K_CCM_RX_BAD, K_DATA_TX, K_LMM, K_CCM_TX, K_CCM_RX_BAD, K_LMR, K_DATA_RX};
    for (int b = 0; b < BANKS; b++) begin
      mep     = mep_of(b, 400 + 9 * b);
      meps[b] = mep;
      route(b % LANES, 30 + b, mep, 2, b % 2 == 1);
      session           = session_of(mep, 2);
      session.timer     = 28'(100 + b);
      session.loc       = 1'b1;
      session.error_ccm = b % 2 == 1;
      session.rdi       = b % 4 < 2;
      session.ack       = b % 3 == 0;
      indirect_write(KIND_SESSION, mep, {64'd0, session});
    end

    for (int b = 0; b < BANKS; b++)
      foreach (kinds[i])
        push(b % LANES, make_descriptor(b % LANES, 30 + b, kinds[i]));
    drain("defect flags through traffic");
    foreach (meps[b])
      indirect_read(KIND_SESSION, meps[b]);

    // A matching CCM clears them
    for (int b = 0; b < BANKS; b++) begin
      descriptor           = make_descriptor(b % LANES, 30 + b, K_CCM_RX);
      descriptor.lm[15:13] = 3'd2;
      push(b % LANES, descriptor);
      push(b % LANES, make_descriptor(b % LANES, 30 + b, K_DATA_TX));
    end
    drain("defect flags cleared");
    foreach (meps[b])
      indirect_read(KIND_SESSION, meps[b]);
  endtask

  task automatic test_review();
    int          hot;
    int          mep;
    longint      behind_before;
    descriptor_t lane_only_ltm;

    watchdog_cycles = 40000;
    start_up(24);

    // Direction on one handle, down and up MEPs
    mep = mep_of(7, 500);
    route(0, 20, mep, 4, 1'b0);
    route(2, 21, mep_of(2, 3), 1, 1'b1, 8'h0F);
    indirect_write(KIND_SESSION, mep, {64'd0, session_of(mep, 2)});
    indirect_write(KIND_SESSION, mep_of(2, 3), {64'd0, session_of(mep_of(2, 3), 1)});
    direction_checks();
    bit_clearing_updates();
    flags_kept();

    // Lane-only descriptors among hot-bank traffic
    hot = 6;
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 3; h++)
        route(l, h, mep_of(hot, 60 * l + 7 * h), 2, 1'b0);
      ma_write(l, 3, mip_entry(8'hF0));
    end
    lane_only_ltm = make_descriptor(3, 3, K_LTM);
    fork
      keep_fed(4'h7, 0, 5, 1200, 1'b0);
      begin
        for (int i = 0; i < 150; i++) begin
          push(3, make_descriptor(3, 4, K_DATA_RX));
          push_gap(3, 2);
          lane_only_ltm.level = 3'(4 + below(4));
          push(3, lane_only_ltm);
          push_gap(3, 2);
        end
      end
    join
    drain("lane-only among hot traffic");

    // Lane-only outcomes of one endpoint wait for the lane's bank operations on it
    route(3, 5, mep_of(hot, 333), 2, 1'b1);
    behind_before = behind_bank_op;
    fork
      keep_fed(4'h7, 0, 3, 700, 1'b1);
      begin
        for (int i = 0; i < 120; i++) begin
          push(3, make_descriptor(3, 5, bank_kind()));
          push(3, make_descriptor(3, 5, i % 3 == 0 ? K_BELOW : (i % 3 == 1 ? K_OTHER : K_LBM)));
        end
      end
    join
    drain("lane-only behind bank operations");
    $display("review: %0d lane-only answers of one endpoint were reserved behind a bank operation",
             behind_bank_op - behind_before);
    if (behind_bank_op - behind_before < 60)
      fail($sformatf("only %0d lane-only answers followed a bank operation in flight",
                     behind_bank_op - behind_before));

    // Lane-only answers on a quiet lane keep the uncontended latency
    lane_latency_min[3] = 1000;
    lane_latency_max[3] = 0;
    fork
      keep_fed(4'h7, 0, 3, 800, 1'b1);
      begin
        wait_cycles(50);
        for (int i = 0; i < 100; i++) begin
          lane_only_ltm.level = 3'(4 + below(4));
          if (i % 2 == 0)
            push(3, make_descriptor(3, 4, K_DATA_RX));
          else
            push(3, lane_only_ltm);
          push_gap(3, 5);
        end
      end
    join
    drain("quiet lane");
    if (lane_latency_min[3] != LATENCY_UNCONTENDED || lane_latency_max[3] != LATENCY_UNCONTENDED)
      fail($sformatf("lane-only answers on a quiet lane took %0d to %0d cycles",
                     lane_latency_min[3], lane_latency_max[3]));

    // Idle longer than a tick period, then a burst into the full window
    for (int gap = 0; gap < 4; gap++) begin
      wait_cycles(129 + 61 * gap);
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 10; i++)
          push(l, make_descriptor(l, i % 3, bank_kind()));
      drain("burst after idle");
    end
    readback_routes();
  endtask

  // ---------------------------------------------------------------------------
  // test=endpoints
  // ---------------------------------------------------------------------------
  function automatic int spread_mep(int lane, int handle);
    return ((lane * HANDLES + handle) * 1097 + 5) % MEPS;
  endfunction

  task automatic test_endpoints();
    int count;
    int mep;

    watchdog_cycles = 400000;
    start_up(24);

    // Every handle of every lane names its own endpoint
    for (int h = 0; h < HANDLES; h++) begin
      for (int l = 0; l < LANES; l++) begin
        mep = spread_mep(l, h);
        ma_write(l, h, mep_entry(mep, h % 8, (h + l) % 2 == 1));
        push(l, make_descriptor(l, h, (h + l) % 3 == 0 ? K_DATA_TX : K_DATA_RX));
      end
    end
    drain("every endpoint");

    // Handle 5 names a different endpoint on each lane
    for (int l = 0; l < LANES; l++)
      push(l, make_descriptor(l, 5, K_CCM_TX));
    drain("handle 5");
    count = 0;
    foreach (mep_answered[m])
      if (mep_answered[m])
        count++;
    $display("endpoints: %0d of %0d endpoints updated through the MA tables", count, MEPS);
    if (count != MEPS)
      fail($sformatf("only %0d of %0d endpoints were updated", count, MEPS));
    for (int i = 0; i < 32; i++)
      indirect_read(KIND_COUNTER, spread_mep(i % LANES, 32 * i + 5));
  endtask

  // ---------------------------------------------------------------------------
  // test=strobes
  // ---------------------------------------------------------------------------
  task automatic irq_state(string where, logic [7:0] pending, logic [7:0] enable, logic [31:0] first,
                           int bank, logic irq_value);
    logic [31:0] data;
    reg_read(REG_IRQ_PENDING, data);
    if (data[7:0] != pending)
      fail($sformatf("%s: IRQ_PENDING is %02h, expected %02h", where, data[7:0], pending));
    reg_read(REG_IRQ_ENABLE, data);
    if (data[7:0] != enable)
      fail($sformatf("%s: IRQ_ENABLE is %02h, expected %02h", where, data[7:0], enable));
    reg_read(REG_DEFECT_FIRST + 12'(4 * bank), data);
    if (data != first)
      fail($sformatf("%s: DEFECT_FIRST%0d is %08h, expected %08h", where, bank, data, first));
    expect_irq(irq_value, where);
  endtask

  // Writes to IRQ_ENABLE and IRQ_PENDING without the byte 0 strobe must change
  // nothing, with a defect pending that such a write would clear or unmask.
  task automatic test_strobes();
    int          bank;
    int          mep;
    logic [7:0]  bank_bit;
    logic [31:0] first;
    logic [3:0]  strobes [3];
    int          writes;
    string       where;

    watchdog_cycles = 40000;
    start_up(24);
    strobes = '{4'b0000, 4'b0010, 4'b1110};
    writes  = 0;

    // One unacknowledged defect
    bank     = 5;
    bank_bit = 8'(1 << bank);
    mep      = mep_of(bank, entry_visited_after(cycle + 1200));
    first    = {1'b1, 16'd0, 3'b011, 12'(mep)};
    $display("strobes: MEP %03h of bank %0d visited near cycle %0d", mep, bank, visit_of(mep));
    indirect_write(KIND_SESSION, mep, {64'd0, defect_session(mep, 3'b011)});
    irq_state("before the visit", 8'h00, 8'h00, 32'h0, bank, 1'b0);
    wait_window(visit_of(mep) + 100);
    check_irq("after the visit");
    irq_state("after the visit", bank_bit, 8'h00, first, bank, 1'b0);

    // IRQ_ENABLE without byte 0
    foreach (strobes[s]) begin
      where = $sformatf("IRQ_ENABLE written FFFFFFFF with strobes %04b", strobes[s]);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, strobes[s]);
      irq_state(where, bank_bit, 8'h00, first, bank, 1'b0);
      writes++;
    end
    reg_write(REG_IRQ_ENABLE, 32'(bank_bit), RESP_OKAY, 4'b0001);
    irq_state("IRQ_ENABLE written with byte 0 alone", bank_bit, bank_bit, first, bank, 1'b1);

    // Both registers without byte 0
    foreach (strobes[s]) begin
      where = $sformatf("IRQ_PENDING written %08h with strobes %04b", 32'(bank_bit), strobes[s]);
      reg_write(REG_IRQ_PENDING, 32'(bank_bit), RESP_OKAY, strobes[s]);
      irq_state(where, bank_bit, bank_bit, first, bank, 1'b1);
      where = $sformatf("IRQ_ENABLE written 00000000 with strobes %04b", strobes[s]);
      reg_write(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, strobes[s]);
      irq_state(where, bank_bit, bank_bit, first, bank, 1'b1);
      writes += 2;
    end
    reg_write(REG_IRQ_PENDING, 32'hFFFF_FFFF, RESP_OKAY, 4'b1110);
    irq_state("IRQ_PENDING written FFFFFFFF with strobes 1110", bank_bit, bank_bit, first, bank, 1'b1);
    writes++;
    check_irq("after the writes without byte 0");

    // Clear with byte 0 alone
    reg_write(REG_IRQ_PENDING, 32'(bank_bit), RESP_OKAY, 4'b0001);
    irq_state("IRQ_PENDING cleared with byte 0 alone", 8'h00, bank_bit, {1'b0, first[30:0]}, bank, 1'b0);
    check_irq("after the clear");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Session disabled again, so that a later run starts from a quiet bank
    indirect_write(KIND_SESSION, mep, 128'd0);
    $display("strobes: %0d writes without byte 0 checked", writes);
  endtask

  // ---------------------------------------------------------------------------
  // test=random
  // ---------------------------------------------------------------------------
  task automatic random_indirect(int count);
    int        pick;
    int        mep;
    int        lane;
    int        handle;
    session_t  session;
    ma_entry_t entry;
    for (int i = 0; i < count; i++) begin
      pick = below(10);
      mep  = routes[below(routes.size())].mep;

      // Session commands meet the enabled sessions half of the time, so that
      // acknowledges find defects to name or leave out
      if (pick >= 3 && pick <= 5 && below(2) == 0)
        mep = routes[11 * below(8)].mep;
      case (pick)
        0, 1: indirect_read(KIND_COUNTER, mep);
        2:    indirect_write(KIND_COUNTER, mep, random_counter());
        3:    indirect_read(KIND_SESSION, mep);
        4: begin
          session           = session_of(mep, below(4), below(2) == 1);
          session.loc       = below(4) == 0;
          session.error_ccm = below(4) == 0;
          session.spare     = 16'(rand32());
          indirect_write(KIND_SESSION, mep, {64'd0, session});
        end
        5:    indirect_ack(mep, 3'(below(8)), rand32());
        6: begin
          lane   = below(LANES);
          handle = below(24);
          entry  = mep_entry(mep_of(below(BANKS), below(BANK_ENTRIES)), below(8), below(2) == 1, 8'(rand32()));
          route(lane, handle, entry.mep, entry.mep_level, entry.up, entry.mip_mask);
        end
        7:    indirect_read(KIND_MA, below(LANES) * HANDLES + below(32));
        8:    indirect_read(KIND_THRESHOLD, (below(BANKS) << 3) | below(8));
        default: wait_cycles(below(40));
      endcase
      if (below(4) == 0)
        check_data_words();
    end
  endtask

  task automatic test_random();
    watchdog_cycles = 40000;
    start_up(24);
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 24; h++)
        route(l, h, mep_of(below(BANKS), below(BANK_ENTRIES)), below(8), below(2) == 1,
              below(3) == 0 ? 8'(rand32()) : 8'd0);
      for (int h = 24; h < 28; h++)
        ma_write(l, h, mip_entry(8'(rand32() | 1)));
    end
    for (int i = 0; i < 8; i++)
      indirect_write(KIND_SESSION, routes[i * 11].mep, {64'd0, session_of(routes[i * 11].mep, 1 + below(3))});
    fork
      keep_fed(4'hF, 0, 32, 5000, 1'b0, 8);
      random_indirect(60);
    join
    drain("random");
    readback_routes();
  endtask

  // ---------------------------------------------------------------------------
  // test=bank
  // ---------------------------------------------------------------------------
  // The top comes out of reset and stays idle while the bank bench runs.
  task automatic test_bank();
    watchdog_cycles = 40000;
    start_up(24);
    bank_start = 1'b1;
    wait (bank_done);
    errors += bank_errors;
    if (bank_errors > 0)
      $display("ERROR bank bench counted %0d errors", bank_errors);
  endtask
