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
  input  logic [4:0]       tick_slot,
  input  logic [4:0]       tick_next,
  input  logic             push_valid,
  input  logic [REQ_W-1:0] push_data,
  input  logic             head_pop,
  output logic             head_valid,
  output logic             head_due,
  output logic [REQ_W-1:0] head_data,
  output logic             overflow
);

  localparam int               PTR_W   = $clog2(DEPTH);
  localparam int               COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST    = PTR_W'(DEPTH - 1);

  // The queue is a circular buffer (DEPTH 2 or more). Every request is
  // written at the write pointer in its arrival cycle, even one that issues
  // from the input register in that cycle, so the entry write enables and
  // their clock gates depend on registers alone. A pop moves only the read
  // pointer.
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               stored;
  logic               full;
  logic               accept;
  logic [REQ_W-1:0]   entry_data [DEPTH];
  logic [DEPTH-1:0]   entry_due;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  // A request that arrives while DEPTH wait is dropped and raises bank_error.
  // The scheduler's waiting count never allows it.
  assign stored   = (count != '0);
  assign full     = (count == COUNT_W'(DEPTH));
  assign accept   = push_valid & ~full;
  assign overflow = push_valid & full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(accept) - COUNT_W'(head_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // The reset overrides both enables, so synthesis leaves the pointers
  // ungated and head_pop reaches no gate enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (accept) begin
      write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (head_pop) begin
      read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  // An empty queue presents the input register as its head, so that a
  // request arriving in its own slot cycle is issued in that cycle.
  logic push_due;
  logic push_due_next;

  assign push_due      = (push_data[Q_SLOT +: 5] == tick_slot);
  assign push_due_next = (push_data[Q_SLOT +: 5] == tick_next);

  assign head_valid = stored | push_valid;
  assign head_due   = stored ? entry_due[read_ptr] : push_due;
  assign head_data  = stored ? entry_data[read_ptr] : push_data;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Each entry compares its slot with the next tick, so the head's due bit
  // is a register whichever entry the read pointer selects.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [REQ_W-1:0] entry_q;
    logic             due_q;

    assign entry_write = accept & (write_ptr == PTR_W'(i));

    cfm_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (entry_write | ~rst_n),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    always_ff @(posedge clk) begin
      due_q <= entry_write ? push_due_next : (entry_q[Q_SLOT +: 5] == tick_next);
    end

    assign entry_data[i] = entry_q;
    assign entry_due[i]  = due_q;
  end

endmodule
