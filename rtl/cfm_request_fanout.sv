// -----------------------------------------------------------------------------
// cfm_request_fanout.sv
// Row request registers and bank reset stage
// -----------------------------------------------------------------------------
module cfm_request_fanout
  import cfm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0][LANES-1:0]             in_grant,
  input  logic [LANES-1:0][REQ_W-1:0]       in_lane_request,
  input  logic [1:0]                        in_cfg_valid,
  input  logic [CFG_W-1:0]                  in_cfg_data,
  output logic [1:0]                        bank_rst_n,
  output logic [1:0][LANES-1:0]             bank_req_valid,
  output logic [1:0][REQ_W-1:0]             bank_req_data,
  output logic [1:0]                        bank_cfg_valid,
  output logic [1:0][CFG_W-1:0]             bank_cfg_data
);

  // ---------------------------------------------------------------------------
  // Row reset stage
  // ---------------------------------------------------------------------------
  logic [1:0] bank_rst_q;

  always_ff @(posedge clk) begin
    bank_rst_q <= {2{rst_n}};
  end

  assign bank_rst_n = bank_rst_q;

  // ---------------------------------------------------------------------------
  // Fan-out registers (E5)
  // ---------------------------------------------------------------------------
  // The scheduler sends every lane's request and each bank's one-hot grant,
  // and the granted lane's request is selected here.
  logic [1:0][LANES-1:0] req_valid_q;
  logic [1:0][REQ_W-1:0] req_data_q;
  logic [1:0][REQ_W-1:0] req_data_next;
  logic [1:0]            cfg_valid_q;
  logic [CFG_W-1:0]      cfg_data_q;

  for (genvar i = 0; i < 2; i++) begin : g_select
    always_comb begin
      req_data_next[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        req_data_next[i] = req_data_next[i] | (in_lane_request[l] & {REQ_W{in_grant[i][l]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      cfg_valid_q <= '0;
    end else begin
      req_valid_q <= in_grant;
      cfg_valid_q <= in_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (|in_grant[i]) begin
        req_data_q[i] <= req_data_next[i];
      end
    end
  end

  // Indirect accesses go to one bank at a time, so the row keeps one copy.
  always_ff @(posedge clk) begin
    if (|in_cfg_valid) begin
      cfg_data_q <= in_cfg_data;
    end
  end

  assign bank_req_valid = req_valid_q;
  assign bank_req_data  = req_data_q;
  assign bank_cfg_valid = cfg_valid_q;
  assign bank_cfg_data  = {2{cfg_data_q}};

endmodule
