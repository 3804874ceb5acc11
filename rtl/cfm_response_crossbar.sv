// -----------------------------------------------------------------------------
// cfm_response_crossbar.sv
// Return registers, lane-only buffers and lane outputs
// -----------------------------------------------------------------------------
module cfm_response_crossbar
  import cfm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [BANKS-1:0]                bank_rsp_valid,
  input  logic [BANKS-1:0][RSP_W-1:0]     bank_rsp_data,
  // verilator lint_off UNUSEDSIGNAL
  // The scheduler's select names the lane of every response.
  input  logic [BANKS-1:0][1:0]           bank_rsp_lane,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [BANKS-1:0]                bank_rsp_cfg,
  input  logic [BANKS-1:0]                bank_defect_valid,
  input  logic [BANKS-1:0][DEFECT_W-1:0]  bank_defect_data,
  input  logic [LANES-1:0]                lo_push,
  input  logic [LANES-1:0][LO_W-1:0]      lo_data,
  input  logic [LANES-1:0]                next_sel_valid,
  input  logic [LANES-1:0][3:0]           next_sel_source,
  output logic [LANES-1:0]                lane_rsp_valid,
  output logic [LANES-1:0][RSP_W-1:0]     lane_rsp_data,
  output logic                            ind_rsp_valid,
  output logic [RSP_W-1:0]                ind_rsp_data,
  output logic [BANKS-1:0]                defect_valid,
  output logic [BANKS-1:0][DEFECT_W-1:0]  defect_data
);

  localparam int BANK_W  = $clog2(BANKS);
  localparam int PTR_W   = $clog2(LANE_ONLY_DEPTH);
  localparam int FLAGS_W = RSP_W - R_FLAGS;
  localparam int SOURCES = BANKS + LANE_ONLY_DEPTH;
  localparam int GROUP_W = 32;
  localparam int GROUPS  = RSP_W / GROUP_W;

  // ---------------------------------------------------------------------------
  // Return registers (E10)
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][RSP_W-1:0]    return_data;
  logic [BANKS-1:0]               return_cfg;
  logic [BANKS-1:0]               defect_valid_q;
  logic [BANKS-1:0][DEFECT_W-1:0] defect_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_cfg     <= '0;
      defect_valid_q <= '0;
    end else begin
      return_cfg     <= bank_rsp_valid & bank_rsp_cfg;
      defect_valid_q <= bank_defect_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_return
    always_ff @(posedge clk) begin
      if (bank_rsp_valid[b]) begin
        return_data[b] <= bank_rsp_data[b];
      end
      if (bank_defect_valid[b]) begin
        defect_data_q[b] <= bank_defect_data[b];
      end
    end
  end

  assign defect_valid = defect_valid_q;
  assign defect_data  = defect_data_q;

  // ---------------------------------------------------------------------------
  // Indirect answer
  // ---------------------------------------------------------------------------
  // Only one indirect access is in flight, so at most one bank answers.
  logic             ind_valid_q;
  logic [RSP_W-1:0] ind_data_q;
  logic [RSP_W-1:0] ind_next;

  always_comb begin
    ind_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      ind_next = ind_next | (return_data[b] & {RSP_W{return_cfg[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_valid_q <= 1'b0;
    end else begin
      ind_valid_q <= |return_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (|return_cfg) begin
      ind_data_q <= ind_next;
    end
  end

  assign ind_rsp_valid = ind_valid_q;
  assign ind_rsp_data  = ind_data_q;

  // ---------------------------------------------------------------------------
  // Bank responses with the bank number
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][RSP_W-1:0] bank_response;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_response
    always_comb begin
      bank_response[b]                      = return_data[b];
      bank_response[b][R_MEP + 9 +: BANK_W] = BANK_W'(b);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane-only buffers, lane selection and output registers (E11)
  // ---------------------------------------------------------------------------
  // Lane-only answers are written in turn and read from the entry that the
  // select names (source 8 + k), because they can leave out of order. The
  // scheduler reserves an entry only when its last answer has been selected.
  //
  // The scheduler sends each select one cycle ahead. It is decoded here into
  // a one-hot register for every group of 32 output bits, so no select net
  // reaches more than one group. Synthesis keeps registers named *_copy_q
  // apart.
  //
  // The output registers hold the response inverted. The flops have an
  // inverting output only, so the port is then driven by that output with no
  // inverter between the register and the pin.
  logic [LANES-1:0]            lane_valid_n_q;
  logic [LANES-1:0][RSP_W-1:0] lane_data_n_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_ONLY_DEPTH-1:0][LO_W-1:0]  lo_entry;
    logic [PTR_W-1:0]                      lo_write_ptr;
    logic [LANE_ONLY_DEPTH-1:0][RSP_W-1:0] lo_response;
    logic [SOURCES-1:0]                    source_hot;
    logic                                  sel_valid_q;
    logic [GROUPS-1:0][SOURCES-1:0]        sel_copy_q;
    logic [RSP_W-1:0]                      lane_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lo_write_ptr <= '0;
      end else if (lo_push[l]) begin
        lo_write_ptr <= (lo_write_ptr == PTR_W'(LANE_ONLY_DEPTH - 1)) ? '0 : lo_write_ptr + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (lo_push[l]) begin
        lo_entry[lo_write_ptr] <= lo_data[l];
      end
    end

    // a lane-only response has zero counters and sequence
    for (genvar k = 0; k < LANE_ONLY_DEPTH; k++) begin : g_lo_response
      always_comb begin
        lo_response[k]                     = '0;
        lo_response[k][R_TAG +: 8]         = lo_entry[k][L_TAG +: 8];
        lo_response[k][R_ACTION +: 2]      = lo_entry[k][L_ACTION +: 2];
        lo_response[k][R_MEP +: 12]        = lo_entry[k][L_MEP +: 12];
        lo_response[k][R_FLAGS +: FLAGS_W] = lo_entry[k][L_FLAGS +: FLAGS_W];
      end
    end

    // select registers
    assign source_hot = SOURCES'(1) << next_sel_source[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel_valid_q <= 1'b0;
      end else begin
        sel_valid_q <= next_sel_valid[l];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [SOURCES-1:0][GROUP_W-1:0] term;
      logic [GROUP_W-1:0]              group_next;

      always_ff @(posedge clk) begin
        sel_copy_q[g] <= source_hot;
      end

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign term[b] = bank_response[b][g * GROUP_W +: GROUP_W] & {GROUP_W{sel_copy_q[g][b]}};
      end

      for (genvar k = 0; k < LANE_ONLY_DEPTH; k++) begin : g_lane_only
        assign term[BANKS + k] = lo_response[k][g * GROUP_W +: GROUP_W] & {GROUP_W{sel_copy_q[g][BANKS + k]}};
      end

      always_comb begin
        group_next = '0;
        for (int i = 0; i < SOURCES; i++) begin
          group_next = group_next | term[i];
        end
      end

      assign lane_next[g * GROUP_W +: GROUP_W] = group_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid_n_q[l] <= 1'b1;
      end else begin
        lane_valid_n_q[l] <= !sel_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (sel_valid_q) begin
        lane_data_n_q[l] <= ~lane_next;
      end
    end
  end

  assign lane_rsp_valid = ~lane_valid_n_q;
  assign lane_rsp_data  = ~lane_data_n_q;

endmodule
