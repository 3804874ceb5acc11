// -----------------------------------------------------------------------------
// cfm_pkg.sv
// Shared field layouts, sizes and codes
// -----------------------------------------------------------------------------
package cfm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES          = 4;
  localparam int BANKS          = 8;
  localparam int QUEUE_DEPTH    = 8;   // bank request queue entries per lane
  localparam int ELASTIC_DEPTH  = 8;   // lane front buffer entries
  localparam int WINDOW         = 16;  // reservation window in cycles
  localparam int SLOT_MIN       = 3;   // earliest slot, cycles after reservation
  localparam int RSP_DELAY      = 4;   // slot to lane output register
  localparam int SWEEP_PHASE    = 64;  // tick of the sweeper read in each 128
  localparam int WALK_ROWS      = 256;
  localparam int WALK_DONE_TICK = 260; // spine releases lanes and indirect access
  localparam int SCAN_CHAINS    = 9;
  localparam int BANK_CHAINS    = 4;

  // ---------------------------------------------------------------------------
  // Descriptor, 96 bits
  // ---------------------------------------------------------------------------
  localparam int DESC_W      = 96;
  localparam int D_HANDLE    = 0;   // [9:0]
  localparam int D_CLASS     = 10;  // [11:10]
  localparam int D_LEVEL     = 12;  // [14:12]
  localparam int D_OPCODE    = 15;  // [22:15]
  localparam int D_DIR       = 23;  // [23]
  localparam int D_SEQ       = 24;  // [55:24]
  localparam int D_LM        = 56;  // [87:56]
  localparam int D_TAG       = 88;  // [95:88]

  // ---------------------------------------------------------------------------
  // Response, 128 bits
  // ---------------------------------------------------------------------------
  localparam int RSP_W       = 128;
  localparam int R_TAG       = 0;   // [7:0]
  localparam int R_ACTION    = 8;   // [9:8]
  localparam int R_TXFCL     = 10;  // [41:10]
  localparam int R_RXFCL     = 42;  // [73:42]
  localparam int R_SEQ       = 74;  // [105:74]
  localparam int R_MEP       = 106; // [117:106]
  localparam int R_FLAGS     = 118; // [127:118]

  // response flag bits, relative to R_FLAGS
  localparam int F_SEQ_ERROR = 0;
  localparam int F_ERROR_CCM = 1;
  localparam int F_LOC       = 2;
  localparam int F_RDI       = 3;
  localparam int F_LEVEL     = 4;
  localparam int F_NO_MEP    = 5;
  localparam int F_MIP_HIT   = 6;
  localparam int F_INVALID   = 7;
  localparam int F_BANK_ERR  = 8;
  localparam int F_MEP_RX    = 9;

  // actions
  localparam logic [1:0] ACT_FORWARD   = 2'd0;
  localparam logic [1:0] ACT_INTERCEPT = 2'd1;
  localparam logic [1:0] ACT_DROP      = 2'd2;
  localparam logic [1:0] ACT_COPY_CPU  = 2'd3;

  // ethertype classes
  localparam logic [1:0] CLASS_DATA    = 2'd0;
  localparam logic [1:0] CLASS_CFM     = 2'd1;

  // CFM opcodes
  localparam logic [7:0] OPC_CCM       = 8'd1;
  localparam logic [7:0] OPC_LBR       = 8'd2;
  localparam logic [7:0] OPC_LBM       = 8'd3;
  localparam logic [7:0] OPC_LTR       = 8'd4;
  localparam logic [7:0] OPC_LTM       = 8'd5;
  localparam logic [7:0] OPC_LMR       = 8'd42;
  localparam logic [7:0] OPC_LMM       = 8'd43;

  // ---------------------------------------------------------------------------
  // MA table entry, 32 bits
  // ---------------------------------------------------------------------------
  localparam int MA_VALID    = 0;   // [0] entry names a MEP
  localparam int MA_MEP      = 1;   // [12:1]
  localparam int MA_LEVEL    = 13;  // [15:13]
  localparam int MA_UP       = 16;  // [16]
  localparam int MA_MIP      = 17;  // [24:17]

  // ---------------------------------------------------------------------------
  // Bank operations
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_DATA_RX    = 3'd0;
  localparam logic [2:0] OP_DATA_TX    = 3'd1;
  localparam logic [2:0] OP_CCM_RX     = 3'd2;
  localparam logic [2:0] OP_CCM_TX     = 3'd3;
  localparam logic [2:0] OP_LM_READ    = 3'd4;

  localparam logic [2:0] CFG_READ_CNT  = 3'd0;
  localparam logic [2:0] CFG_WRITE_CNT = 3'd1;
  localparam logic [2:0] CFG_READ_SES  = 3'd2;
  localparam logic [2:0] CFG_WRITE_SES = 3'd3;
  localparam logic [2:0] CFG_ACK_SES   = 3'd4;
  localparam logic [2:0] CFG_READ_THR  = 3'd5;
  localparam logic [2:0] CFG_WRITE_THR = 3'd6;

  // ---------------------------------------------------------------------------
  // Bank request, 77 bits
  // ---------------------------------------------------------------------------
  localparam int REQ_W       = 77;
  localparam int Q_SLOT      = 0;   // [4:0]
  localparam int Q_ENTRY     = 5;   // [13:5]
  localparam int Q_OP        = 14;  // [16:14]
  localparam int Q_TAG       = 17;  // [24:17]
  localparam int Q_ACTION    = 25;  // [26:25]
  localparam int Q_MEP_RX    = 27;  // [27]
  localparam int Q_SEQ       = 28;  // [59:28]
  localparam int Q_RMEP      = 60;  // [72:60]
  localparam int Q_INTERVAL  = 73;  // [75:73]
  localparam int Q_RDI       = 76;  // [76]

  // ---------------------------------------------------------------------------
  // Bank indirect access, 145 bits
  // ---------------------------------------------------------------------------
  localparam int CFG_W       = 145;
  localparam int C_SLOT      = 0;   // [4:0]
  localparam int C_ENTRY     = 5;   // [13:5]
  localparam int C_OP        = 14;  // [16:14]
  localparam int C_DATA      = 17;  // [144:17]
  // An acknowledge's data word names the defects that software has been
  // shown, in DEFECT_FIRST's flag layout: [12] loc, [13] error_ccm, [14] rdi.
  localparam int ACK_SEEN    = 12;

  // ---------------------------------------------------------------------------
  // Counter entry, 128 bits, and session entry, 64 bits
  // ---------------------------------------------------------------------------
  localparam int K_TXFCL     = 0;   // [31:0]
  localparam int K_RXFCL     = 32;  // [63:32]
  localparam int K_TXSEQ     = 64;  // [95:64]
  localparam int K_RXSEQ     = 96;  // [127:96]

  localparam int S_RMEP      = 0;   // [12:0]
  localparam int S_INTERVAL  = 13;  // [15:13]
  localparam int S_TIMER     = 16;  // [43:16]
  localparam int S_LOC       = 44;
  localparam int S_ERROR_CCM = 45;
  localparam int S_RDI       = 46;
  localparam int S_ACK       = 47;
  localparam int S_SPARE     = 48;  // [63:48], kept, written only by indirect writes
  localparam int TIMER_W     = 28;

  // ---------------------------------------------------------------------------
  // Defect event, 12 bits
  // ---------------------------------------------------------------------------
  localparam int DEFECT_W    = 12;

  // loss-of-continuity thresholds in sweeps, ceil(3.5 x interval / 58.254 us)
  function automatic logic [TIMER_W-1:0] threshold_reset(input logic [2:0] code);
    case (code)
      3'd1:    threshold_reset = 28'd201;
      3'd2:    threshold_reset = 28'd601;
      3'd3:    threshold_reset = 28'd6009;
      3'd4:    threshold_reset = 28'd60082;
      3'd5:    threshold_reset = 28'd600815;
      3'd6:    threshold_reset = 28'd3604889;
      3'd7:    threshold_reset = 28'd36048890;
      default: threshold_reset = 28'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Classified request, 86 bits, head of the lane elastic buffer
  // ---------------------------------------------------------------------------
  // Bits [75:4] are the bank request bits [76:5], one position lower.
  localparam int HEAD_W      = 86;
  localparam int H_LANE_ONLY = 0;   // [0]
  localparam int H_BANK      = 1;   // [3:1]
  localparam int H_ENTRY     = 4;   // [12:4], start of the request fields
  localparam int H_OP        = 13;  // [15:13]
  localparam int H_TAG       = 16;  // [23:16]
  localparam int H_ACTION    = 24;  // [25:24]
  localparam int H_MEP_RX    = 26;  // [26]
  localparam int H_SEQ       = 27;  // [58:27]
  localparam int H_RMEP      = 59;  // [71:59]
  localparam int H_INTERVAL  = 72;  // [74:72]
  localparam int H_RDI       = 75;  // [75]
  localparam int H_FLAGS     = 76;  // [85:76]

  // ---------------------------------------------------------------------------
  // Lane-only response, 32 bits, scheduler to crossbar
  // ---------------------------------------------------------------------------
  localparam int LO_W            = 32;
  localparam int L_TAG           = 0;   // [7:0]
  localparam int L_ACTION        = 8;   // [9:8]
  localparam int L_MEP           = 10;  // [21:10]
  localparam int L_FLAGS         = 22;  // [31:22]
  localparam int LANE_ONLY_DEPTH = 4;   // lane-only answer entries per lane

  // crossbar sources: bank 0 to 7, lane-only entry k at 8 + k
  localparam logic [3:0] SOURCE_LANE_ONLY = 4'd8;

  // ---------------------------------------------------------------------------
  // Indirect commands, register file to indirect engine
  // ---------------------------------------------------------------------------
  localparam int         IND_SEQ_W      = 2;
  localparam logic [2:0] KIND_MA        = 3'd0;
  localparam logic [2:0] KIND_COUNTER   = 3'd1;
  localparam logic [2:0] KIND_SESSION   = 3'd2;
  localparam logic [2:0] KIND_THRESHOLD = 3'd3;
  localparam logic [1:0] IND_READ       = 2'd0;
  localparam logic [1:0] IND_WRITE      = 2'd1;
  localparam logic [1:0] IND_ACK        = 2'd2;

endpackage
