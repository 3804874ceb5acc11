// -----------------------------------------------------------------------------
// cfm_scheduler.sv
// Bank and lane slot reservation
// -----------------------------------------------------------------------------
module cfm_scheduler
  import cfm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  output logic [6:0]                         tick,
  output logic                               walk_done,
  input  logic [LANES-1:0]                   head_valid,
  input  logic [LANES-1:0][HEAD_W-1:0]       head_data,
  input  logic [LANES-1:0][BANKS-1:0]        head_bank,
  output logic [LANES-1:0]                   head_pop,
  input  logic                               ind_valid,
  input  logic [2:0]                         ind_bank,
  input  logic [CFG_W-C_ENTRY-1:0]           ind_cfg,
  output logic                               ind_grant,
  output logic [BANKS-1:0][LANES-1:0]        bank_grant,
  output logic [LANES-1:0][REQ_W-1:0]        lane_request,
  output logic [BANKS-1:0]                   cfg_valid,
  output logic [CFG_W-1:0]                   cfg_data,
  output logic [LANES-1:0]                   lo_push,
  output logic [LANES-1:0][LO_W-1:0]         lo_data,
  output logic [LANES-1:0]                   next_sel_valid,
  output logic [LANES-1:0][3:0]              next_sel_source
);

  // ---------------------------------------------------------------------------
  // Map geometry
  // ---------------------------------------------------------------------------
  // Map positions are ticks relative to now. A bank map runs from the first
  // searched slot to the write of the last one. A lane map runs down to
  // now - RSP_DELAY + 1, where the entry is the crossbar select for the next
  // cycle, which the crossbar registers.
  localparam int FIRST      = SLOT_MIN;
  localparam int LAST       = SLOT_MIN + WINDOW - 1;
  localparam int BANK_TOP   = LAST + 2;
  localparam int LANE_LOW   = 1 - RSP_DELAY;
  localparam int BANK_SPAN  = BANK_TOP - FIRST + 1;
  localparam int LANE_SPAN  = LAST - LANE_LOW + 1;
  localparam int BANK_W     = $clog2(BANKS);
  localparam int COUNT_W    = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_W    = $clog2(LANE_ONLY_DEPTH);
  localparam int HOLD_W     = $clog2(LAST + 1);
  localparam int WALK_W     = $clog2(WALK_DONE_TICK);
  localparam int FLAGS_W    = RSP_W - R_FLAGS;
  localparam int FIELDS_W   = REQ_W - Q_ENTRY;

  // ---------------------------------------------------------------------------
  // Reset alignment
  // ---------------------------------------------------------------------------
  // The two stages here stand for the row and bank stages of the bank reset,
  // so this tick counter leaves reset on the same edge as every bank's.
  logic [1:0] reset_stage;
  logic       srst_n;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign srst_n = reset_stage[1];

  // ---------------------------------------------------------------------------
  // Tick and clear walk
  // ---------------------------------------------------------------------------
  logic [6:0]        tick_q;
  logic [WALK_W-1:0] walk_count;
  logic              walk_done_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      walk_count  <= '0;
      walk_done_q <= 1'b0;
    end else if (!walk_done_q) begin
      walk_count  <= walk_count + 1'b1;
      walk_done_q <= walk_count == WALK_W'(WALK_DONE_TICK - 1);
    end
  end

  assign tick      = tick_q;
  assign walk_done = walk_done_q;

  // sweeper read and write entering the top of the bank maps
  logic [6:0] entering_tick;
  logic       sweep_entering;

  assign entering_tick  = tick_q + 7'(BANK_TOP + 1);
  assign sweep_entering = (entering_tick == 7'(SWEEP_PHASE)) || (entering_tick == 7'(SWEEP_PHASE + 2));

  // slot numbers of the window
  logic [WINDOW-1:0][4:0] slot_number;

  for (genvar w = 0; w < WINDOW; w++) begin : g_slot_number
    assign slot_number[w] = tick_q[4:0] + 5'(FIRST + w);
  end

  // ---------------------------------------------------------------------------
  // Maps and counts
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][BANK_TOP:FIRST]               bank_busy;
  logic [LANES-1:0][LAST:LANE_LOW]                lane_busy;
  logic [LANES-1:0][LAST:LANE_LOW][3:0]           lane_source;
  logic [LANES-1:0][BANKS-1:0][COUNT_W-1:0]       queue_count;
  logic [LANES-1:0][LANE_ONLY_DEPTH-1:0]          lo_entry_busy;
  logic [LANES-1:0][ENTRY_W-1:0]                  lo_next_entry;
  logic [BANKS-1:0][LANES-1:0]                    priority_q;

  // port free at s and s + 2
  logic [BANKS-1:0][WINDOW-1:0] port_free;

  for (genvar b = 0; b < BANKS; b++) begin : g_port_free
    assign port_free[b] = ~(bank_busy[b][LAST:FIRST] | bank_busy[b][BANK_TOP:FIRST + 2]);
  end

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------
  // The lane front keeps the head's bank decoded to one-hot, so no decoder
  // sits between the head register and the bank requests.
  logic [LANES-1:0]              lane_only;
  logic [LANES-1:0][BANK_W-1:0]  head_bank_id;
  logic [LANES-1:0][3:0]         head_source;

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign lane_only[l]    = head_data[l][H_LANE_ONLY];
    assign head_bank_id[l] = head_data[l][H_BANK +: BANK_W];
    assign head_source[l]  = lane_only[l] ? SOURCE_LANE_ONLY + 4'(lo_next_entry[l]) : 4'(head_bank_id[l]);
  end

  // ---------------------------------------------------------------------------
  // Slot search
  // ---------------------------------------------------------------------------
  // earliest set bit, by a log-depth prefix OR
  function automatic logic [WINDOW-1:0] first_one(input logic [WINDOW-1:0] vector);
    logic [WINDOW-1:0] prefix;
    prefix = vector;
    for (int d = 1; d < WINDOW; d = d * 2) begin
      prefix = prefix | (prefix << d);
    end
    return vector & ~(prefix << 1);
  endfunction

  // position of a one-hot pick one cycle later, relative to that cycle
  function automatic logic [HOLD_W-1:0] next_position(input logic [WINDOW-1:0] pick);
    logic [HOLD_W-1:0] position;
    position = '0;
    for (int w = 0; w < WINDOW; w++) begin
      position = position | (HOLD_W'(FIRST + w - 1) & {HOLD_W{pick[w]}});
    end
    return position;
  endfunction

  function automatic logic [4:0] slot_of(input logic [WINDOW-1:0] pick, input logic [WINDOW-1:0][4:0] number);
    logic [4:0] slot;
    slot = '0;
    for (int w = 0; w < WINDOW; w++) begin
      slot = slot | (number[w] & {5{pick[w]}});
    end
    return slot;
  endfunction

  // The grant needs only whether a slot exists, so that is found for every
  // lane and bank pair straight from the maps. The head's bank then selects
  // among requests, and no bank multiplexer sits on the path to the grant.
  logic [LANES-1:0][WINDOW-1:0] lane_free;
  logic [LANES-1:0][WINDOW-1:0] lo_free;
  logic [LANES-1:0][BANKS-1:0]  bank_slot_found;
  logic [LANES-1:0]             lo_slot_found;
  logic [LANES-1:0][BANKS-1:0]  queue_room;
  logic [LANES-1:0]             lo_room;

  // A lane-only head that names a MEP must answer after every slot its lane
  // holds at that MEP's bank, or it could overtake an earlier response of the
  // same endpoint. hold_last keeps, for every lane and bank, the position of
  // the latest such slot relative to now (below FIRST when none is left).
  logic [LANES-1:0][BANKS-1:0][HOLD_W-1:0] hold_last;
  logic [LANES-1:0][HOLD_W-1:0]            head_hold_last;
  logic [LANES-1:0][WINDOW-1:0]            head_hold;

  for (genvar l = 0; l < LANES; l++) begin : g_found
    logic names_mep;

    assign names_mep = !head_data[l][H_FLAGS + F_NO_MEP];

    always_comb begin
      head_hold_last[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        head_hold_last[l] = head_hold_last[l] | (hold_last[l][b] & {HOLD_W{head_bank[l][b] && names_mep}});
      end
    end

    for (genvar w = 0; w < WINDOW; w++) begin : g_hold
      assign head_hold[l][w] = head_hold_last[l] >= HOLD_W'(FIRST + w);
    end

    assign lane_free[l]       = ~lane_busy[l][LAST:FIRST];
    assign lo_free[l]         = lane_free[l] & ~head_hold[l];
    assign lo_slot_found[l]   = |lo_free[l];
    assign lo_room[l]         = !lo_entry_busy[l][lo_next_entry[l]];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_slot_found[l][b] = |(port_free[b] & lane_free[l]);
      assign queue_room[l][b]      = queue_count[l][b] != COUNT_W'(QUEUE_DEPTH);
    end
  end

  // the slot itself, for the head's bank
  logic [LANES-1:0][WINDOW-1:0] head_port_free;
  logic [LANES-1:0][WINDOW-1:0] bank_pick;
  logic [LANES-1:0][WINDOW-1:0] lo_pick;
  logic [LANES-1:0][WINDOW-1:0] slot_pick;

  for (genvar l = 0; l < LANES; l++) begin : g_pick
    always_comb begin
      head_port_free[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        head_port_free[l] = head_port_free[l] | (port_free[b] & {WINDOW{head_bank[l][b]}});
      end
    end

    // Separate picks keep the lane-only mask off the bank request path.
    assign bank_pick[l] = first_one(lane_free[l] & head_port_free[l]);
    assign lo_pick[l]   = first_one(lo_free[l]);
    assign slot_pick[l] = lane_only[l] ? lo_pick[l] : bank_pick[l];
  end

  // indirect access, bank map alone
  //
  // The engine's request is registered here and the grant is registered on
  // its way back, so neither crosses the spine in the cycle of the search.
  // A request stays seen until its registered copy falls, which happens two
  // cycles after the grant, so one request is never granted twice.
  logic              ind_valid_q;
  logic [BANKS-1:0]  ind_hit;
  logic              ind_taken_q;
  logic              ind_request;
  logic              ind_accept;
  logic              ind_grant_q;
  logic [WINDOW-1:0] ind_port_free;
  logic [WINDOW-1:0] ind_pick;
  logic [BANKS-1:0]  ind_takes;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ind_valid_q <= 1'b0;
    end else begin
      ind_valid_q <= ind_valid;
    end
  end

  always_ff @(posedge clk) begin
    ind_hit <= BANKS'(1) << ind_bank;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ind_taken_q <= 1'b0;
      ind_grant_q <= 1'b0;
    end else begin
      ind_taken_q <= ind_accept || (ind_taken_q && ind_valid_q);
      ind_grant_q <= ind_accept;
    end
  end


  always_comb begin
    ind_port_free = '0;
    for (int b = 0; b < BANKS; b++) begin
      ind_port_free = ind_port_free | (port_free[b] & {WINDOW{ind_hit[b]}});
    end
  end

  assign ind_pick = first_one(ind_port_free);

  // An indirect request takes its bank even when it finds no slot, because a
  // lane then finds none there either. This keeps the slot search off the
  // lanes' path.
  assign ind_request = walk_done_q && ind_valid_q && !ind_taken_q;
  assign ind_takes   = ind_hit & {BANKS{ind_request}};
  assign ind_accept  = ind_request && (|ind_port_free);
  assign ind_grant   = ind_grant_q;

  // ---------------------------------------------------------------------------
  // Requests and per-bank arbitration
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [LANES-1:0][BANKS-1:0] lane_grant;
  logic [LANES-1:0]            lo_request;

  // Nothing is reserved before walk_done, because the clear walk owns every
  // bank port until then.
  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign lo_request[l] = walk_done_q && head_valid[l] && lane_only[l] && lo_slot_found[l] && lo_room[l];
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_request[b][l] = walk_done_q && head_valid[l] && !lane_only[l] && head_bank[l][b]
                                  && bank_slot_found[l][b] && queue_room[l][b] && !ind_takes[b];
    end
  end

  // Lane l + d comes before lane l when the priority pointer lies in l + 1 to
  // l + d, counted around the ring.
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic blocked;

      always_comb begin
        logic ahead;
        ahead   = 1'b0;
        blocked = 1'b0;
        for (int d = 1; d < LANES; d++) begin
          ahead   = ahead || priority_q[b][(l + d) % LANES];
          blocked = blocked || (ahead && bank_request[b][(l + d) % LANES]);
        end
      end

      assign grant[b][l]      = bank_request[b][l] && !blocked;
      assign lane_grant[l][b] = grant[b][l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign head_pop[l] = lo_request[l] || (|lane_grant[l]);
  end

  // ---------------------------------------------------------------------------
  // Map updates
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][WINDOW-1:0]      bank_new;
  logic [BANKS-1:0][BANK_SPAN-1:0]   bank_next;
  logic [LANES-1:0][LAST:LANE_LOW]   lane_new;
  logic [LANES-1:0][LANE_SPAN-1:0]   lane_next;
  logic [LANES-1:0][LAST:LANE_LOW]   source_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_next
    always_comb begin
      bank_new[b] = ind_pick & {WINDOW{ind_accept && ind_hit[b]}};
      for (int l = 0; l < LANES; l++) begin
        bank_new[b] = bank_new[b] | (bank_pick[l] & {WINDOW{grant[b][l]}});
      end
    end

    assign bank_next[b] = bank_busy[b] | BANK_SPAN'(bank_new[b]) | (BANK_SPAN'(bank_new[b]) << 2);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_next
    assign lane_new[l]     = LANE_SPAN'(slot_pick[l] & {WINDOW{head_pop[l]}}) << (FIRST - LANE_LOW);
    assign lane_next[l]    = lane_busy[l] | lane_new[l];
    assign source_write[l] = LANE_SPAN'(slot_pick[l] & {WINDOW{head_valid[l]}}) << (FIRST - LANE_LOW);
  end

  // Every position moves down one tick per cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_map
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        bank_busy[b] <= '0;
      end else begin
        bank_busy[b] <= {sweep_entering, bank_next[b][BANK_SPAN-1:1]};
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_map
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        lane_busy[l] <= '0;
      end else begin
        lane_busy[l] <= {1'b0, lane_next[l][LANE_SPAN-1:1]};
      end
    end
  end

  // A grant holds its position, and every held position moves down one tick
  // per cycle.
  for (genvar l = 0; l < LANES; l++) begin : g_hold
    logic [HOLD_W-1:0] granted_last;

    assign granted_last = next_position(bank_pick[l]);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (!srst_n) begin
          hold_last[l][b] <= '0;
        end else if (grant[b][l]) begin
          hold_last[l][b] <= granted_last;
        end else if (hold_last[l][b] != '0) begin
          hold_last[l][b] <= hold_last[l][b] - 1'b1;
        end
      end
    end
  end

  // A source is written at the picked slot whether or not the head is
  // granted, and it has no reset, because it is read only where the busy bit
  // is set. This keeps the grant off the source registers.
  for (genvar l = 0; l < LANES; l++) begin : g_source
    always_ff @(posedge clk) begin
      for (int i = LANE_LOW; i < LAST; i++) begin
        if (source_write[l][i + 1]) begin
          lane_source[l][i] <= head_source[l];
        end else begin
          lane_source[l][i] <= lane_source[l][i + 1];
        end
      end
      lane_source[l][LAST] <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting counts and priority
  // ---------------------------------------------------------------------------
  // A bank request counts from its reservation until its slot is the current
  // tick.
  //
  // Lane-only answers of one lane can leave out of reservation order, because
  // one that names a MEP waits for the lane's slots at that bank. The crossbar
  // therefore writes them in turn into LANE_ONLY_DEPTH entries, and the select
  // names the entry (source 8 + k). An entry is reserved with its answer and
  // stays busy until its select is registered, one cycle before the crossbar
  // reads it. A head whose next entry is still busy waits.
  logic [LANES-1:0][3:0] source_now;
  logic [LANES-1:0][3:0] source_leaving;
  logic [LANES-1:0]      lo_leaving;

  for (genvar l = 0; l < LANES; l++) begin : g_count
    logic [LANE_ONLY_DEPTH-1:0] entry_taken;
    logic [LANE_ONLY_DEPTH-1:0] entry_freed;

    assign source_now[l]     = lane_source[l][0];
    assign source_leaving[l] = lane_source[l][LANE_LOW];
    assign lo_leaving[l]     = lane_busy[l][LANE_LOW] && source_leaving[l][3];
    assign entry_taken       = LANE_ONLY_DEPTH'(lo_request[l]) << lo_next_entry[l];
    assign entry_freed       = LANE_ONLY_DEPTH'(lo_leaving[l]) << source_leaving[l][ENTRY_W-1:0];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic slot_passing;

      assign slot_passing = lane_busy[l][0] && source_now[l] == 4'(b);

      always_ff @(posedge clk) begin
        if (!srst_n) begin
          queue_count[l][b] <= '0;
        end else begin
          queue_count[l][b] <= queue_count[l][b] + COUNT_W'(grant[b][l]) - COUNT_W'(slot_passing);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        lo_entry_busy[l] <= '0;
        lo_next_entry[l] <= '0;
      end else begin
        lo_entry_busy[l] <= (lo_entry_busy[l] & ~entry_freed) | entry_taken;
        if (lo_request[l]) begin
          lo_next_entry[l] <= (lo_next_entry[l] == ENTRY_W'(LANE_ONLY_DEPTH - 1)) ? '0 : lo_next_entry[l] + 1'b1;
        end
      end
    end
  end

  // the lane after the winner gets the highest priority
  for (genvar b = 0; b < BANKS; b++) begin : g_priority
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        priority_q[b] <= LANES'(1);
      end else if (|grant[b]) begin
        priority_q[b] <= {grant[b][LANES-2:0], grant[b][LANES-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation registers (E4)
  // ---------------------------------------------------------------------------
  // Each lane's request is registered with the slot at its head's bank,
  // whether or not it is granted, and each bank's grant names the lane. The
  // fan-out register at the bank's row selects the granted lane's request,
  // so the slot search and the arbitration end at separate registers.
  logic [LANES-1:0][4:0]          lane_slot;
  logic [4:0]                     ind_slot;
  logic [BANKS-1:0][LANES-1:0]    bank_grant_q;
  logic [LANES-1:0][REQ_W-1:0]    lane_request_q;
  logic [BANKS-1:0]               cfg_valid_q;
  logic [CFG_W-1:0]               cfg_data_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bank_grant_q <= '0;
      cfg_valid_q  <= '0;
    end else begin
      bank_grant_q <= grant;
      cfg_valid_q  <= ind_hit & {BANKS{ind_accept}};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_request
    assign lane_slot[l] = slot_of(bank_pick[l], slot_number);

    always_ff @(posedge clk) begin
      if (head_valid[l]) begin
        lane_request_q[l] <= {head_data[l][H_ENTRY +: FIELDS_W], lane_slot[l]};
      end
    end
  end

  assign ind_slot = slot_of(ind_pick, slot_number);

  always_ff @(posedge clk) begin
    if (ind_accept) begin
      cfg_data_q <= {ind_cfg, ind_slot};
    end
  end

  assign bank_grant   = bank_grant_q;
  assign lane_request = lane_request_q;
  assign cfg_valid    = cfg_valid_q;
  assign cfg_data     = cfg_data_q;

  // ---------------------------------------------------------------------------
  // Lane-only responses and crossbar select
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]           lo_push_q;
  logic [LANES-1:0][LO_W-1:0] lo_data_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lo_push_q <= '0;
    end else begin
      lo_push_q <= lo_request;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_only
    always_ff @(posedge clk) begin
      if (lo_request[l]) begin
        lo_data_q[l] <= {head_data[l][H_FLAGS +: FLAGS_W],
                         head_bank_id[l],
                         head_data[l][H_ENTRY +: 9],
                         head_data[l][H_ACTION +: 2],
                         head_data[l][H_TAG +: 8]};
      end
    end

    assign next_sel_valid[l]  = lane_busy[l][LANE_LOW];
    assign next_sel_source[l] = lane_source[l][LANE_LOW];
  end

  assign lo_push = lo_push_q;
  assign lo_data = lo_data_q;

endmodule
