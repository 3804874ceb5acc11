// -----------------------------------------------------------------------------
// cfm_fourstate_tb.sv
// Four-state reset check of the top level
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cfm_fourstate_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;

  always #0.4445 clk = ~clk;

  always @(posedge clk) aclk <= ~aclk;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [95:0]  req_data [4];
  logic [3:0]   rsp_valid;
  logic [127:0] rsp_data [4];

  logic [11:0]  awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;
  logic         irq;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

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
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  wire [13:0] control = {req_ready, rsp_valid, awready, wready, bvalid, arready, rvalid, irq};

  int errors   = 0;
  bit checking = 1'b0;
  bit expect_quiet = 1'b1;

  always @(posedge clk) begin
    if (checking && ^control === 1'bx) begin
      errors++;
      if (errors <= 10) $display("ERROR %0t: unknown control output %b", $time, control);
    end
    if (checking && expect_quiet && (irq !== 1'b0 || rsp_valid !== 4'b0)) begin
      errors++;
      if (errors <= 10) $display("ERROR %0t: irq %b or rsp_valid %b without any traffic", $time, irq, rsp_valid);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (checking && rsp_valid[lane] === 1'b1 && ^rsp_data[lane] === 1'bx) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: lane %0d response has unknown bits", $time, lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int ready_cycle;

  initial begin
    req_valid = '0;
    for (int lane = 0; lane < 4; lane++) req_data[lane] = '0;
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b1;
    scan_in = '0;
    rst_n   = 1'bx;
    aresetn = 1'bx;

    // power-up with both resets at the minimum length
    repeat (2) @(posedge clk);
    if (!$test$plusargs("skip_reset")) begin
      rst_n   = 1'b0;
      aresetn = 1'b0;
    end
    repeat (16) @(posedge clk);
    checking = 1'b1;
    rst_n   = 1'b1;
    aresetn = 1'b1;

    // clear walk, then one full sweep with nothing configured
    ready_cycle = 0;
    for (int cycle = 0; cycle < 66000; cycle++) begin
      @(posedge clk);
      if (ready_cycle == 0 && req_ready === 4'hf) ready_cycle = cycle;
    end
    if (ready_cycle == 0) begin
      errors++;
      $display("ERROR: lane ready never rose after the clear walk");
    end

    // one descriptor on each lane, MA entry 0 is empty after the walk
    expect_quiet = 1'b0;
    @(negedge clk);
    req_valid = 4'hf;
    @(negedge clk);
    req_valid = 4'h0;
    repeat (20) @(posedge clk);

    // rst_n with valid held high
    @(negedge clk);
    req_valid = 4'hf;
    rst_n = 1'b0;
    #0.01;
    if (req_ready !== 4'h0) begin
      errors++;
      $display("ERROR: ready %b did not fall with rst_n", req_ready);
    end
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    req_valid = 4'h0;
    repeat (20) @(posedge clk);

    $display("lane ready rose %0d cycles after release", ready_cycle);
    if (errors == 0) $display("FOURSTATE PASS");
    else             $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
