// -----------------------------------------------------------------------------
// cfm_axi_regs.sv
// AXI4-Lite slave and control register file
// -----------------------------------------------------------------------------
module cfm_axi_regs
  import cfm_pkg::*;
(
  input  logic                          aclk,
  input  logic                          rst_n,
  input  logic                          arst_n,
  input  logic                          test_mode,

  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,

  input  logic                          core_reset,
  input  logic                          core_ready,

  output logic                          cmd_valid,
  output logic [IND_SEQ_W-1:0]          cmd_seq,
  output logic [1:0]                    cmd_op,
  output logic [2:0]                    cmd_kind,
  output logic [11:0]                   cmd_index,
  output logic [127:0]                  cmd_data,
  input  logic                          rsp_valid,
  input  logic [IND_SEQ_W-1:0]          rsp_seq,
  input  logic [127:0]                  rsp_data,
  input  logic                          engine_idle,

  output logic                          pending_clear,
  output logic                          enable_write,
  output logic [BANKS-1:0]              irq_wdata,
  input  logic [BANKS-1:0]              irq_pending,
  input  logic [BANKS-1:0]              irq_enable,
  input  logic [BANKS-1:0][14:0]        defect_first
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_IND_ADDR    = 12'h008;
  localparam logic [11:0] ADDR_IND_CMD     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_PENDING = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h024;
  localparam logic [31:0] ID_VALUE         = 32'h4346_4D31;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // ---------------------------------------------------------------------------
  // Write address and data capture
  // ---------------------------------------------------------------------------
  logic        awready_q;
  logic        wready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic [11:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_take;
  logic        w_take;
  logic        b_take;

  // Ready and valid outputs fall with the reset pin, before the synchronous
  // reset has reached the registers behind them.
  assign s_axi_awready = awready_q & arst_n;
  assign s_axi_wready  = wready_q & arst_n;
  assign s_axi_bvalid  = bvalid_q & arst_n;
  assign s_axi_bresp   = bresp_q;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign b_take  = s_axi_bvalid & s_axi_bready;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      awready_q <= 1'b0;
    end else if (aw_take) begin
      aw_full_q <= 1'b1;
      awready_q <= 1'b0;
    end else if (b_take) begin
      aw_full_q <= 1'b0;
      awready_q <= 1'b1;
    end else begin
      awready_q <= ~aw_full_q;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      w_full_q  <= 1'b0;
      wready_q  <= 1'b0;
    end else if (w_take) begin
      w_full_q  <= 1'b1;
      wready_q  <= 1'b0;
    end else if (b_take) begin
      w_full_q  <= 1'b0;
      wready_q  <= 1'b1;
    end else begin
      wready_q  <= ~w_full_q;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr;
    end
  end

  always_ff @(posedge aclk) begin
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_ind_addr;
  logic write_ind_cmd;
  logic write_ind_data;
  logic write_pending;
  logic write_enable;
  logic write_read_only;
  logic write_unknown;

  assign write_ind_addr  = aw_addr_q == ADDR_IND_ADDR;
  assign write_ind_cmd   = aw_addr_q == ADDR_IND_CMD;
  assign write_ind_data  = aw_addr_q[11:4] == 8'h01 && aw_addr_q[1:0] == 2'b00;
  assign write_pending   = aw_addr_q == ADDR_IRQ_PENDING;
  assign write_enable    = aw_addr_q == ADDR_IRQ_ENABLE;
  assign write_read_only = aw_addr_q == ADDR_ID
                         || aw_addr_q == ADDR_STATUS
                         || (aw_addr_q[11:5] == 7'h02 && aw_addr_q[1:0] == 2'b00);
  assign write_unknown   = ~(write_ind_addr | write_ind_cmd | write_ind_data
                             | write_pending | write_enable | write_read_only);

  // ---------------------------------------------------------------------------
  // Engine result capture
  // ---------------------------------------------------------------------------
  // The engine's result, sequence number and idle flag come from the middle of
  // the spine with one clk period to arrive, so they are registered here on
  // aclk before any compare, enable or clock gate reads them. A read result and
  // its sequence number change on one clk edge and hold until the slave's next
  // command starts, so the copies taken at one aclk edge belong together.
  logic                       rsp_valid_q;
  logic [IND_SEQ_W-1:0]       rsp_seq_q;
  logic [127:0]               rsp_data_q;
  logic                       engine_idle_q;
  logic                       result_clk;
  logic                       cmd_busy_q;

  always_ff @(posedge aclk) begin
    rsp_valid_q   <= rsp_valid;
    rsp_seq_q     <= rsp_seq;
    engine_idle_q <= engine_idle;
  end

  // The data copy is clocked only while a command waits for its result. It has
  // no reset, so the gate's enable carries none.
  cfm_clock_gate u_result_gate (
    .clk     (aclk),
    .en      (cmd_busy_q),
    .test_en (test_mode),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rsp_data_q <= rsp_data;
  end

  // ---------------------------------------------------------------------------
  // Indirect command
  // ---------------------------------------------------------------------------
  logic [14:0]                ind_addr_q;
  logic [127:0]               ind_data_q;
  logic [IND_SEQ_W-1:0]       cmd_seq_q;
  logic [1:0]                 cmd_op_q;
  logic                       error_q;
  logic                       write_exec;
  logic [1:0]                 new_op;
  logic                       new_illegal;
  logic                       new_refused;
  logic                       cmd_issue;
  logic                       cmd_end_reset;
  logic                       cmd_end_result;
  logic                       result_load;

  assign new_op      = w_data_q[1:0];
  assign new_illegal = ind_addr_q[14]
                     | new_op == 2'd3
                     | (new_op == IND_ACK && ind_addr_q[14:12] != KIND_SESSION);
  assign new_refused = new_illegal | core_reset | ~core_ready;

  // A write to IND_CMD waits for the engine to be idle, which matters only
  // while the engine finishes a command of the slave before its last reset.
  assign write_exec = aw_full_q & w_full_q & ~bvalid_q & ~cmd_busy_q
                    & (~write_ind_cmd | engine_idle_q);

  assign cmd_issue      = write_exec & write_ind_cmd & ~new_refused;
  assign cmd_end_reset  = cmd_busy_q & core_reset;
  assign cmd_end_result = cmd_busy_q & ~core_reset & rsp_valid_q & (rsp_seq_q == cmd_seq_q);
  assign result_load    = cmd_end_result & cmd_op_q == IND_READ;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      cmd_busy_q <= 1'b0;
      cmd_seq_q  <= '0;
      cmd_op_q   <= IND_READ;
    end else if (cmd_issue) begin
      cmd_busy_q <= 1'b1;
      cmd_seq_q  <= rsp_seq_q + 1'b1;
      cmd_op_q   <= new_op;
    end else if (cmd_end_reset || cmd_end_result) begin
      cmd_busy_q <= 1'b0;
    end
  end

  assign cmd_valid = cmd_busy_q;
  assign cmd_seq   = cmd_seq_q;
  assign cmd_op    = cmd_op_q;
  assign cmd_kind  = ind_addr_q[14:12];
  assign cmd_index = ind_addr_q[11:0];
  assign cmd_data  = ind_data_q;

  // last command outcome
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (write_exec && write_ind_cmd && new_refused) begin
      error_q <= 1'b1;
    end else if (cmd_end_reset) begin
      error_q <= 1'b1;
    end else if (cmd_end_result) begin
      error_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write response
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_exec && !cmd_issue) begin
      bvalid_q <= 1'b1;
      bresp_q  <= (write_unknown || (write_ind_cmd && new_refused)) ? RESP_SLVERR : RESP_OKAY;
    end else if (cmd_end_reset) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_SLVERR;
    end else if (cmd_end_result) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_OKAY;
    end else if (b_take) begin
      bvalid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-write registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ind_addr_q <= '0;
    end else if (write_exec && write_ind_addr) begin
      if (w_strb_q[0]) ind_addr_q[7:0]  <= w_data_q[7:0];
      if (w_strb_q[1]) ind_addr_q[14:8] <= w_data_q[14:8];
    end
  end

  logic data_enable;
  logic data_clk;

  assign data_enable = ~rst_n | (write_exec & write_ind_data) | result_load;

  cfm_clock_gate u_data_gate (
    .clk     (aclk),
    .en      (data_enable),
    .test_en (test_mode),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      ind_data_q <= '0;
    end else if (result_load) begin
      ind_data_q <= rsp_data_q;
    end else if (write_exec && write_ind_data) begin
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          if (aw_addr_q[3:2] == 2'(w) && w_strb_q[b]) ind_data_q[32*w + 8*b +: 8] <= w_data_q[8*b +: 8];
        end
      end
    end
  end

  // defect registers live in cfm_defect_irq
  assign pending_clear = write_exec & write_pending & w_strb_q[0];
  assign enable_write  = write_exec & write_enable & w_strb_q[0];
  assign irq_wdata     = w_data_q[BANKS-1:0];

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic        arready_q;
  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_take;
  logic        r_take;
  logic        read_exec;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] status_word;

  assign s_axi_arready = arready_q & arst_n;
  assign s_axi_rvalid  = rvalid_q & arst_n;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

  assign ar_take   = s_axi_arvalid & s_axi_arready;
  assign r_take    = s_axi_rvalid & s_axi_rready;
  assign read_exec = ar_full_q & ~rvalid_q;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_full_q <= 1'b0;
      arready_q <= 1'b0;
    end else if (ar_take) begin
      ar_full_q <= 1'b1;
      arready_q <= 1'b0;
    end else if (read_exec) begin
      ar_full_q <= 1'b0;
    end else if (r_take) begin
      arready_q <= 1'b1;
    end else begin
      arready_q <= ~ar_full_q & ~rvalid_q;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr;
    end
  end

  assign status_word = {28'd0, error_q, core_ready, core_reset, cmd_busy_q | ~engine_idle_q};

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    casez (ar_addr_q)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_STATUS:       read_data = status_word;
      ADDR_IND_ADDR:     read_data = {17'd0, ind_addr_q};
      12'b0000_0001_??00: read_data = ind_data_q[32*ar_addr_q[3:2] +: 32];
      ADDR_IRQ_PENDING:  read_data = {{(32-BANKS){1'b0}}, irq_pending};
      ADDR_IRQ_ENABLE:   read_data = {{(32-BANKS){1'b0}}, irq_enable};
      12'b0000_010?_??00: read_data = {irq_pending[ar_addr_q[4:2]], 16'd0,
                                       defect_first[ar_addr_q[4:2]]};
      default:           read_error = 1'b1;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q  <= '0;
      rresp_q  <= RESP_OKAY;
    end else if (read_exec) begin
      rvalid_q <= 1'b1;
      rdata_q  <= read_data;
      rresp_q  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
