// -----------------------------------------------------------------------------
// cfm_scan_icg.v
// Clock gate cell models for netlist simulation
// -----------------------------------------------------------------------------
// Yosys read_liberty skips the ICG cells, whose function is a statetable, so
// every drive and threshold voltage of the kit is modelled here. The latch
// is open while CLK is low.
`define CFM_SCAN_ICG(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`CFM_SCAN_ICG(ICGx1_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx2_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx3_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx4_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx5_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`CFM_SCAN_ICG(ICGx8DC_ASAP7_75t_R)

`CFM_SCAN_ICG(ICGx1_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx2_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx2p67DC_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx3_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx4DC_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx4_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx5_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx5p33DC_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx6p67DC_ASAP7_75t_L)
`CFM_SCAN_ICG(ICGx8DC_ASAP7_75t_L)

`CFM_SCAN_ICG(ICGx1_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx2_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx2p67DC_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx3_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx4DC_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx4_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx5_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx5p33DC_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx6p67DC_ASAP7_75t_SL)
`CFM_SCAN_ICG(ICGx8DC_ASAP7_75t_SL)

`undef CFM_SCAN_ICG
