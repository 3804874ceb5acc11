// -----------------------------------------------------------------------------
// cfm_top.sv
// Barathea-CFM top level, spine and eight banks
// -----------------------------------------------------------------------------
module cfm_top
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  input  logic                   lane0_req_valid,
  output logic                   lane0_req_ready,
  input  logic [DESC_W-1:0]      lane0_req_data,
  output logic                   lane0_rsp_valid,
  output logic [RSP_W-1:0]       lane0_rsp_data,
  input  logic                   lane1_req_valid,
  output logic                   lane1_req_ready,
  input  logic [DESC_W-1:0]      lane1_req_data,
  output logic                   lane1_rsp_valid,
  output logic [RSP_W-1:0]       lane1_rsp_data,
  input  logic                   lane2_req_valid,
  output logic                   lane2_req_ready,
  input  logic [DESC_W-1:0]      lane2_req_data,
  output logic                   lane2_rsp_valid,
  output logic [RSP_W-1:0]       lane2_rsp_data,
  input  logic                   lane3_req_valid,
  output logic                   lane3_req_ready,
  input  logic [DESC_W-1:0]      lane3_req_data,
  output logic                   lane3_rsp_valid,
  output logic [RSP_W-1:0]       lane3_rsp_data,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chain 8 holds spine aclk flops only, which scan insertion adds.
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------------
  // verilator lint_off UNUSEDSIGNAL
  // The lane fronts take the rst_n pin, which holds their ready outputs low.
  logic core_arst_n;
  // verilator lint_on UNUSEDSIGNAL
  logic core_srst_n;
  logic axi_arst_n;
  logic axi_srst_n;

  cfm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .arst_q_n  (core_arst_n),
    .srst_n    (core_srst_n)
  );

  cfm_reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .arst_n    (aresetn),
    .test_mode (test_mode),
    .arst_q_n  (axi_arst_n),
    .srst_n    (axi_srst_n)
  );

  // centre stage, feeding the spine units and the row stages
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= core_srst_n;
  end

  // Each domain sees the other's reset as a registered level. The path is
  // timed, because aclk is divided from clk.
  logic core_reset_aclk;
  logic core_ready_aclk;
  logic axi_reset_clk;
  logic walk_done;

  always_ff @(posedge aclk) begin
    core_reset_aclk <= ~core_rst_n;
    core_ready_aclk <= walk_done;
  end

  always_ff @(posedge clk) begin
    axi_reset_clk <= ~axi_srst_n;
  end

  // ---------------------------------------------------------------------------
  // Lane fronts and MA tables
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                ma_hold;
  logic [LANES-1:0]                ma_drained;
  logic [LANES-1:0]                lookup_ce;
  logic [LANES-1:0][7:0]           lookup_addr;
  logic [LANES-1:0][127:0]         ma_rdata;
  logic [LANES-1:0]                ma_sel;
  logic                            ma_ce;
  logic                            ma_we;
  logic [7:0]                      ma_addr;
  logic [127:0]                    ma_wdata;
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][HEAD_W-1:0]    head_data;
  logic [LANES-1:0][BANKS-1:0]     head_bank;
  logic [LANES-1:0]                head_pop;

  cfm_lane_front u_lane_front_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arst_n       (rst_n),
    .test_mode    (test_mode),
    .req_valid    (lane0_req_valid),
    .req_ready    (lane0_req_ready),
    .req_data     (lane0_req_data),
    .walk_done    (walk_done),
    .ma_hold      (ma_hold[0]),
    .ma_drained   (ma_drained[0]),
    .lookup_ce    (lookup_ce[0]),
    .lookup_addr  (lookup_addr[0]),
    .lookup_rdata (ma_rdata[0]),
    .head_valid   (head_valid[0]),
    .head_data    (head_data[0]),
    .head_bank    (head_bank[0]),
    .head_pop     (head_pop[0])
  );

  cfm_ma_table u_ma_table_0 (
    .clk         (clk),
    .lookup_ce   (lookup_ce[0]),
    .lookup_addr (lookup_addr[0]),
    .ind_sel     (ma_sel[0]),
    .ind_ce      (ma_ce),
    .ind_we      (ma_we),
    .ind_addr    (ma_addr),
    .ind_wdata   (ma_wdata),
    .rdata       (ma_rdata[0])
  );

  cfm_lane_front u_lane_front_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arst_n       (rst_n),
    .test_mode    (test_mode),
    .req_valid    (lane1_req_valid),
    .req_ready    (lane1_req_ready),
    .req_data     (lane1_req_data),
    .walk_done    (walk_done),
    .ma_hold      (ma_hold[1]),
    .ma_drained   (ma_drained[1]),
    .lookup_ce    (lookup_ce[1]),
    .lookup_addr  (lookup_addr[1]),
    .lookup_rdata (ma_rdata[1]),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .head_bank    (head_bank[1]),
    .head_pop     (head_pop[1])
  );

  cfm_ma_table u_ma_table_1 (
    .clk         (clk),
    .lookup_ce   (lookup_ce[1]),
    .lookup_addr (lookup_addr[1]),
    .ind_sel     (ma_sel[1]),
    .ind_ce      (ma_ce),
    .ind_we      (ma_we),
    .ind_addr    (ma_addr),
    .ind_wdata   (ma_wdata),
    .rdata       (ma_rdata[1])
  );

  cfm_lane_front u_lane_front_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arst_n       (rst_n),
    .test_mode    (test_mode),
    .req_valid    (lane2_req_valid),
    .req_ready    (lane2_req_ready),
    .req_data     (lane2_req_data),
    .walk_done    (walk_done),
    .ma_hold      (ma_hold[2]),
    .ma_drained   (ma_drained[2]),
    .lookup_ce    (lookup_ce[2]),
    .lookup_addr  (lookup_addr[2]),
    .lookup_rdata (ma_rdata[2]),
    .head_valid   (head_valid[2]),
    .head_data    (head_data[2]),
    .head_bank    (head_bank[2]),
    .head_pop     (head_pop[2])
  );

  cfm_ma_table u_ma_table_2 (
    .clk         (clk),
    .lookup_ce   (lookup_ce[2]),
    .lookup_addr (lookup_addr[2]),
    .ind_sel     (ma_sel[2]),
    .ind_ce      (ma_ce),
    .ind_we      (ma_we),
    .ind_addr    (ma_addr),
    .ind_wdata   (ma_wdata),
    .rdata       (ma_rdata[2])
  );

  cfm_lane_front u_lane_front_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .arst_n       (rst_n),
    .test_mode    (test_mode),
    .req_valid    (lane3_req_valid),
    .req_ready    (lane3_req_ready),
    .req_data     (lane3_req_data),
    .walk_done    (walk_done),
    .ma_hold      (ma_hold[3]),
    .ma_drained   (ma_drained[3]),
    .lookup_ce    (lookup_ce[3]),
    .lookup_addr  (lookup_addr[3]),
    .lookup_rdata (ma_rdata[3]),
    .head_valid   (head_valid[3]),
    .head_data    (head_data[3]),
    .head_bank    (head_bank[3]),
    .head_pop     (head_pop[3])
  );

  cfm_ma_table u_ma_table_3 (
    .clk         (clk),
    .lookup_ce   (lookup_ce[3]),
    .lookup_addr (lookup_addr[3]),
    .ind_sel     (ma_sel[3]),
    .ind_ce      (ma_ce),
    .ind_we      (ma_we),
    .ind_addr    (ma_addr),
    .ind_wdata   (ma_wdata),
    .rdata       (ma_rdata[3])
  );
  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------
  // verilator lint_off UNUSEDSIGNAL
  // Every unit that needs the tick keeps its own counter.
  logic [6:0]                      tick;
  // verilator lint_on UNUSEDSIGNAL
  logic                            ind_valid;
  logic [2:0]                      ind_bank;
  logic [CFG_W-C_ENTRY-1:0]        ind_cfg;
  logic                            ind_grant;
  logic [BANKS-1:0][LANES-1:0]     bank_grant;
  logic [LANES-1:0][REQ_W-1:0]     lane_request;
  logic [BANKS-1:0]                cfg_valid;
  logic [CFG_W-1:0]                cfg_data;
  logic [LANES-1:0]                lo_push;
  logic [LANES-1:0][LO_W-1:0]      lo_data;
  logic [LANES-1:0]                next_sel_valid;
  logic [LANES-1:0][3:0]           next_sel_source;

  cfm_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tick            (tick),
    .walk_done       (walk_done),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_bank       (head_bank),
    .head_pop        (head_pop),
    .ind_valid       (ind_valid),
    .ind_bank        (ind_bank),
    .ind_cfg         (ind_cfg),
    .ind_grant       (ind_grant),
    .bank_grant      (bank_grant),
    .lane_request    (lane_request),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .lo_push         (lo_push),
    .lo_data         (lo_data),
    .next_sel_valid  (next_sel_valid),
    .next_sel_source (next_sel_source)
  );

  // ---------------------------------------------------------------------------
  // Request fan-out, one per row
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                bank_rst_n;
  logic [BANKS-1:0][LANES-1:0]     bank_in_valid;
  logic [BANKS-1:0][REQ_W-1:0]     bank_in_data;
  logic [BANKS-1:0]                bank_cfg_valid;
  logic [BANKS-1:0][CFG_W-1:0]     bank_cfg_data;

  cfm_request_fanout u_fanout_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_grant        (bank_grant[1:0]),
    .in_lane_request (lane_request),
    .in_cfg_valid    (cfg_valid[1:0]),
    .in_cfg_data     (cfg_data),
    .bank_rst_n      (bank_rst_n[1:0]),
    .bank_req_valid  (bank_in_valid[1:0]),
    .bank_req_data   (bank_in_data[1:0]),
    .bank_cfg_valid  (bank_cfg_valid[1:0]),
    .bank_cfg_data   (bank_cfg_data[1:0])
  );

  cfm_request_fanout u_fanout_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_grant        (bank_grant[3:2]),
    .in_lane_request (lane_request),
    .in_cfg_valid    (cfg_valid[3:2]),
    .in_cfg_data     (cfg_data),
    .bank_rst_n      (bank_rst_n[3:2]),
    .bank_req_valid  (bank_in_valid[3:2]),
    .bank_req_data   (bank_in_data[3:2]),
    .bank_cfg_valid  (bank_cfg_valid[3:2]),
    .bank_cfg_data   (bank_cfg_data[3:2])
  );

  cfm_request_fanout u_fanout_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_grant        (bank_grant[5:4]),
    .in_lane_request (lane_request),
    .in_cfg_valid    (cfg_valid[5:4]),
    .in_cfg_data     (cfg_data),
    .bank_rst_n      (bank_rst_n[5:4]),
    .bank_req_valid  (bank_in_valid[5:4]),
    .bank_req_data   (bank_in_data[5:4]),
    .bank_cfg_valid  (bank_cfg_valid[5:4]),
    .bank_cfg_data   (bank_cfg_data[5:4])
  );

  cfm_request_fanout u_fanout_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_grant        (bank_grant[7:6]),
    .in_lane_request (lane_request),
    .in_cfg_valid    (cfg_valid[7:6]),
    .in_cfg_data     (cfg_data),
    .bank_rst_n      (bank_rst_n[7:6]),
    .bank_req_valid  (bank_in_valid[7:6]),
    .bank_req_data   (bank_in_data[7:6]),
    .bank_cfg_valid  (bank_cfg_valid[7:6]),
    .bank_cfg_data   (bank_cfg_data[7:6])
  );
  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                   bank_rsp_valid;
  logic [BANKS-1:0][RSP_W-1:0]        bank_rsp_data;
  logic [BANKS-1:0][1:0]              bank_rsp_lane;
  logic [BANKS-1:0]                   bank_rsp_cfg;
  logic [BANKS-1:0]                   bank_defect_valid;
  logic [BANKS-1:0][DEFECT_W-1:0]     bank_defect_data;
  logic [BANKS-1:0][BANK_CHAINS-1:0]  bank_scan_in;
  logic [BANKS-1:0][BANK_CHAINS-1:0]  bank_scan_out;

  // Chains 0 to 3 run through banks 0, 2, 4 and 6, chains 4 to 7 through
  // banks 1, 3, 5 and 7, each in bank chain k modulo 4.
  assign bank_scan_in[0] = scan_in[3:0];
  assign bank_scan_in[1] = scan_in[7:4];
  assign bank_scan_in[2] = bank_scan_out[0];
  assign bank_scan_in[3] = bank_scan_out[1];
  assign bank_scan_in[4] = bank_scan_out[2];
  assign bank_scan_in[5] = bank_scan_out[3];
  assign bank_scan_in[6] = bank_scan_out[4];
  assign bank_scan_in[7] = bank_scan_out[5];

  assign scan_out[3:0] = bank_scan_out[6];
  assign scan_out[7:4] = bank_scan_out[7];
  assign scan_out[8]   = 1'b0;

  cfm_bank u_bank_0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[0]),
    .scan_out     (bank_scan_out[0]),
    .req0_valid   (bank_in_valid[0][0]),
    .req0_data    (bank_in_data[0]),
    .req1_valid   (bank_in_valid[0][1]),
    .req1_data    (bank_in_data[0]),
    .req2_valid   (bank_in_valid[0][2]),
    .req2_data    (bank_in_data[0]),
    .req3_valid   (bank_in_valid[0][3]),
    .req3_data    (bank_in_data[0]),
    .cfg_valid    (bank_cfg_valid[0]),
    .cfg_data     (bank_cfg_data[0]),
    .rsp_valid    (bank_rsp_valid[0]),
    .rsp_data     (bank_rsp_data[0]),
    .rsp_lane     (bank_rsp_lane[0]),
    .rsp_cfg      (bank_rsp_cfg[0]),
    .defect_valid (bank_defect_valid[0]),
    .defect_data  (bank_defect_data[0])
  );

  cfm_bank u_bank_1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[1]),
    .scan_out     (bank_scan_out[1]),
    .req0_valid   (bank_in_valid[1][0]),
    .req0_data    (bank_in_data[1]),
    .req1_valid   (bank_in_valid[1][1]),
    .req1_data    (bank_in_data[1]),
    .req2_valid   (bank_in_valid[1][2]),
    .req2_data    (bank_in_data[1]),
    .req3_valid   (bank_in_valid[1][3]),
    .req3_data    (bank_in_data[1]),
    .cfg_valid    (bank_cfg_valid[1]),
    .cfg_data     (bank_cfg_data[1]),
    .rsp_valid    (bank_rsp_valid[1]),
    .rsp_data     (bank_rsp_data[1]),
    .rsp_lane     (bank_rsp_lane[1]),
    .rsp_cfg      (bank_rsp_cfg[1]),
    .defect_valid (bank_defect_valid[1]),
    .defect_data  (bank_defect_data[1])
  );

  cfm_bank u_bank_2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[2]),
    .scan_out     (bank_scan_out[2]),
    .req0_valid   (bank_in_valid[2][0]),
    .req0_data    (bank_in_data[2]),
    .req1_valid   (bank_in_valid[2][1]),
    .req1_data    (bank_in_data[2]),
    .req2_valid   (bank_in_valid[2][2]),
    .req2_data    (bank_in_data[2]),
    .req3_valid   (bank_in_valid[2][3]),
    .req3_data    (bank_in_data[2]),
    .cfg_valid    (bank_cfg_valid[2]),
    .cfg_data     (bank_cfg_data[2]),
    .rsp_valid    (bank_rsp_valid[2]),
    .rsp_data     (bank_rsp_data[2]),
    .rsp_lane     (bank_rsp_lane[2]),
    .rsp_cfg      (bank_rsp_cfg[2]),
    .defect_valid (bank_defect_valid[2]),
    .defect_data  (bank_defect_data[2])
  );

  cfm_bank u_bank_3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[3]),
    .scan_out     (bank_scan_out[3]),
    .req0_valid   (bank_in_valid[3][0]),
    .req0_data    (bank_in_data[3]),
    .req1_valid   (bank_in_valid[3][1]),
    .req1_data    (bank_in_data[3]),
    .req2_valid   (bank_in_valid[3][2]),
    .req2_data    (bank_in_data[3]),
    .req3_valid   (bank_in_valid[3][3]),
    .req3_data    (bank_in_data[3]),
    .cfg_valid    (bank_cfg_valid[3]),
    .cfg_data     (bank_cfg_data[3]),
    .rsp_valid    (bank_rsp_valid[3]),
    .rsp_data     (bank_rsp_data[3]),
    .rsp_lane     (bank_rsp_lane[3]),
    .rsp_cfg      (bank_rsp_cfg[3]),
    .defect_valid (bank_defect_valid[3]),
    .defect_data  (bank_defect_data[3])
  );

  cfm_bank u_bank_4 (
    .clk          (clk),
    .rst_n        (bank_rst_n[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[4]),
    .scan_out     (bank_scan_out[4]),
    .req0_valid   (bank_in_valid[4][0]),
    .req0_data    (bank_in_data[4]),
    .req1_valid   (bank_in_valid[4][1]),
    .req1_data    (bank_in_data[4]),
    .req2_valid   (bank_in_valid[4][2]),
    .req2_data    (bank_in_data[4]),
    .req3_valid   (bank_in_valid[4][3]),
    .req3_data    (bank_in_data[4]),
    .cfg_valid    (bank_cfg_valid[4]),
    .cfg_data     (bank_cfg_data[4]),
    .rsp_valid    (bank_rsp_valid[4]),
    .rsp_data     (bank_rsp_data[4]),
    .rsp_lane     (bank_rsp_lane[4]),
    .rsp_cfg      (bank_rsp_cfg[4]),
    .defect_valid (bank_defect_valid[4]),
    .defect_data  (bank_defect_data[4])
  );

  cfm_bank u_bank_5 (
    .clk          (clk),
    .rst_n        (bank_rst_n[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[5]),
    .scan_out     (bank_scan_out[5]),
    .req0_valid   (bank_in_valid[5][0]),
    .req0_data    (bank_in_data[5]),
    .req1_valid   (bank_in_valid[5][1]),
    .req1_data    (bank_in_data[5]),
    .req2_valid   (bank_in_valid[5][2]),
    .req2_data    (bank_in_data[5]),
    .req3_valid   (bank_in_valid[5][3]),
    .req3_data    (bank_in_data[5]),
    .cfg_valid    (bank_cfg_valid[5]),
    .cfg_data     (bank_cfg_data[5]),
    .rsp_valid    (bank_rsp_valid[5]),
    .rsp_data     (bank_rsp_data[5]),
    .rsp_lane     (bank_rsp_lane[5]),
    .rsp_cfg      (bank_rsp_cfg[5]),
    .defect_valid (bank_defect_valid[5]),
    .defect_data  (bank_defect_data[5])
  );

  cfm_bank u_bank_6 (
    .clk          (clk),
    .rst_n        (bank_rst_n[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[6]),
    .scan_out     (bank_scan_out[6]),
    .req0_valid   (bank_in_valid[6][0]),
    .req0_data    (bank_in_data[6]),
    .req1_valid   (bank_in_valid[6][1]),
    .req1_data    (bank_in_data[6]),
    .req2_valid   (bank_in_valid[6][2]),
    .req2_data    (bank_in_data[6]),
    .req3_valid   (bank_in_valid[6][3]),
    .req3_data    (bank_in_data[6]),
    .cfg_valid    (bank_cfg_valid[6]),
    .cfg_data     (bank_cfg_data[6]),
    .rsp_valid    (bank_rsp_valid[6]),
    .rsp_data     (bank_rsp_data[6]),
    .rsp_lane     (bank_rsp_lane[6]),
    .rsp_cfg      (bank_rsp_cfg[6]),
    .defect_valid (bank_defect_valid[6]),
    .defect_data  (bank_defect_data[6])
  );

  cfm_bank u_bank_7 (
    .clk          (clk),
    .rst_n        (bank_rst_n[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (bank_scan_in[7]),
    .scan_out     (bank_scan_out[7]),
    .req0_valid   (bank_in_valid[7][0]),
    .req0_data    (bank_in_data[7]),
    .req1_valid   (bank_in_valid[7][1]),
    .req1_data    (bank_in_data[7]),
    .req2_valid   (bank_in_valid[7][2]),
    .req2_data    (bank_in_data[7]),
    .req3_valid   (bank_in_valid[7][3]),
    .req3_data    (bank_in_data[7]),
    .cfg_valid    (bank_cfg_valid[7]),
    .cfg_data     (bank_cfg_data[7]),
    .rsp_valid    (bank_rsp_valid[7]),
    .rsp_data     (bank_rsp_data[7]),
    .rsp_lane     (bank_rsp_lane[7]),
    .rsp_cfg      (bank_rsp_cfg[7]),
    .defect_valid (bank_defect_valid[7]),
    .defect_data  (bank_defect_data[7])
  );
  // ---------------------------------------------------------------------------
  // Response crossbar
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                lane_rsp_valid;
  logic [LANES-1:0][RSP_W-1:0]     lane_rsp_data;
  logic                            ind_rsp_valid;
  logic [RSP_W-1:0]                ind_rsp_data;
  logic [BANKS-1:0]                defect_valid;
  logic [BANKS-1:0][DEFECT_W-1:0]  defect_data;

  cfm_response_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_lane     (bank_rsp_lane),
    .bank_rsp_cfg      (bank_rsp_cfg),
    .bank_defect_valid (bank_defect_valid),
    .bank_defect_data  (bank_defect_data),
    .lo_push           (lo_push),
    .lo_data           (lo_data),
    .next_sel_valid    (next_sel_valid),
    .next_sel_source   (next_sel_source),
    .lane_rsp_valid    (lane_rsp_valid),
    .lane_rsp_data     (lane_rsp_data),
    .ind_rsp_valid     (ind_rsp_valid),
    .ind_rsp_data      (ind_rsp_data),
    .defect_valid      (defect_valid),
    .defect_data       (defect_data)
  );

  assign lane0_rsp_valid = lane_rsp_valid[0];
  assign lane0_rsp_data  = lane_rsp_data[0];
  assign lane1_rsp_valid = lane_rsp_valid[1];
  assign lane1_rsp_data  = lane_rsp_data[1];
  assign lane2_rsp_valid = lane_rsp_valid[2];
  assign lane2_rsp_data  = lane_rsp_data[2];
  assign lane3_rsp_valid = lane_rsp_valid[3];
  assign lane3_rsp_data  = lane_rsp_data[3];

  // ---------------------------------------------------------------------------
  // Control: register file, indirect engine, defect interrupt
  // ---------------------------------------------------------------------------
  logic                            cmd_valid;
  logic [IND_SEQ_W-1:0]            cmd_seq;
  logic [1:0]                      cmd_op;
  logic [2:0]                      cmd_kind;
  logic [11:0]                     cmd_index;
  logic [127:0]                    cmd_data;
  logic                            result_valid;
  logic [IND_SEQ_W-1:0]            result_seq;
  logic [127:0]                    result_data;
  logic                            engine_idle;
  logic                            pending_clear;
  logic                            enable_write;
  logic [BANKS-1:0]                irq_wdata;
  logic [BANKS-1:0]                irq_pending;
  logic [BANKS-1:0]                irq_enable;
  logic [BANKS-1:0][14:0]          defect_first;

  cfm_axi_regs u_axi_regs (
    .aclk          (aclk),
    .rst_n         (axi_srst_n),
    .arst_n        (axi_arst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_reset    (core_reset_aclk),
    .core_ready    (core_ready_aclk),
    .cmd_valid     (cmd_valid),
    .cmd_seq       (cmd_seq),
    .cmd_op        (cmd_op),
    .cmd_kind      (cmd_kind),
    .cmd_index     (cmd_index),
    .cmd_data      (cmd_data),
    .rsp_valid     (result_valid),
    .rsp_seq       (result_seq),
    .rsp_data      (result_data),
    .engine_idle   (engine_idle),
    .pending_clear (pending_clear),
    .enable_write  (enable_write),
    .irq_wdata     (irq_wdata),
    .irq_pending   (irq_pending),
    .irq_enable    (irq_enable),
    .defect_first  (defect_first)
  );

  cfm_indirect u_indirect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .walk_done     (walk_done),
    .axi_reset     (axi_reset_clk),
    .cmd_valid     (cmd_valid),
    .cmd_seq       (cmd_seq),
    .cmd_op        (cmd_op),
    .cmd_kind      (cmd_kind),
    .cmd_index     (cmd_index),
    .cmd_data      (cmd_data),
    .rsp_valid     (result_valid),
    .rsp_seq       (result_seq),
    .rsp_data      (result_data),
    .idle          (engine_idle),
    .ma_hold       (ma_hold),
    .ma_drained    (ma_drained),
    .ma_sel        (ma_sel),
    .ma_ce         (ma_ce),
    .ma_we         (ma_we),
    .ma_addr       (ma_addr),
    .ma_wdata      (ma_wdata),
    .ma_rdata      (ma_rdata),
    .ind_valid     (ind_valid),
    .ind_bank      (ind_bank),
    .ind_cfg       (ind_cfg),
    .ind_grant     (ind_grant),
    .ind_rsp_valid (ind_rsp_valid),
    .ind_rsp_data  (ind_rsp_data)
  );

  cfm_defect_irq u_defect_irq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .aclk          (aclk),
    .axi_rst_n     (axi_srst_n),
    .defect_valid  (defect_valid),
    .defect_data   (defect_data),
    .pending_clear (pending_clear),
    .enable_write  (enable_write),
    .irq_wdata     (irq_wdata),
    .irq_pending   (irq_pending),
    .irq_enable    (irq_enable),
    .defect_first  (defect_first),
    .irq           (irq)
  );

endmodule
