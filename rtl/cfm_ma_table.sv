// -----------------------------------------------------------------------------
// cfm_ma_table.sv
// MA table macro with lookup and indirect ports
// -----------------------------------------------------------------------------
module cfm_ma_table (
  input  logic         clk,
  input  logic         lookup_ce,
  input  logic [7:0]   lookup_addr,
  input  logic         ind_sel,
  input  logic         ind_ce,
  input  logic         ind_we,
  input  logic [7:0]   ind_addr,
  input  logic [127:0] ind_wdata,
  output logic [127:0] rdata
);

  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  assign macro_ce   = ind_sel ? ind_ce : lookup_ce;
  assign macro_we   = ind_sel && ind_we;
  assign macro_addr = ind_sel ? ind_addr : lookup_addr;

  cfm_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (ind_wdata),
    .rdata (rdata)
  );

endmodule
