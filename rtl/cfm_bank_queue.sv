// -----------------------------------------------------------------------------
// cfm_bank_queue.sv
// Request queue of one lane in a bank
// -----------------------------------------------------------------------------
module cfm_bank_queue
  import cfm_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [4:0]       tick_next,
  input  logic             push_valid,
  input  logic [REQ_W-1:0] push_data,
  input  logic             push_due,
  input  logic             push_due_next,
  input  logic             head_pop,
  output logic             head_valid,
  output logic             head_due,
  output logic [REQ_W-1:0] head_data,
  output logic             overflow
);

  // Entries shift towards entry 0, which is always the head, so the head
  // reaches the issue select and the macro address pins with no read mux.
  // The occupancy is a thermometer code over the entries (DEPTH 2 or more).
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] first_free;
  logic [REQ_W-1:0] entry_data [DEPTH];
  logic             head_due_q;

  logic             stored;
  logic             store;
  logic             accept;
  logic             release_head;

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  // An empty queue presents the bank input register as its head, so that a
  // request arriving in its own slot cycle is issued in that cycle.
  assign stored     = valid[0];
  assign head_valid = stored | push_valid;
  assign head_due   = stored ? head_due_q : push_due;
  assign head_data  = stored ? entry_data[0] : push_data;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign release_head = stored & head_pop;
  assign store        = push_valid & (stored | ~head_pop);
  assign valid_kept   = release_head ? (valid >> 1) : valid;
  assign first_free   = ~valid_kept & {valid_kept[DEPTH-2:0], 1'b1};
  assign accept       = store & ~valid_kept[DEPTH-1];
  assign overflow     = store & valid_kept[DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_kept | (first_free & {DEPTH{accept}});
    end
  end

  // ---------------------------------------------------------------------------
  // Head slot compare
  // ---------------------------------------------------------------------------
  // The request that is entry 0 in the next cycle is compared with the next
  // tick here, which keeps the slot compare off the path to the macro pins.
  logic shift_to_head;
  logic push_to_head;
  logic head_match;
  logic second_match;

  assign shift_to_head = release_head & valid[1];
  assign push_to_head  = accept & first_free[0];
  assign head_match    = (entry_data[0][Q_SLOT +: 5] == tick_next);
  assign second_match  = (entry_data[1][Q_SLOT +: 5] == tick_next);

  always_ff @(posedge clk) begin
    head_due_q <= shift_to_head ? second_match : (push_to_head ? push_due_next : head_match);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift_in;
    logic             push_in;
    logic             entry_load;
    logic             entry_clk;
    logic [REQ_W-1:0] entry_q;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_in = release_head & valid[i+1];
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    assign push_in    = accept & first_free[i];
    assign entry_load = shift_in | push_in;

    cfm_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (entry_load | ~rst_n),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        entry_q <= shift_in ? entry_data[i+1] : push_data;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry_q <= push_data;
      end
    end

    assign entry_data[i] = entry_q;
  end

endmodule
