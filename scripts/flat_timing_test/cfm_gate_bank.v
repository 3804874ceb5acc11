// -----------------------------------------------------------------------------
// cfm_gate_bank.v
// Gated register and reset bypass of the release test
// -----------------------------------------------------------------------------
module cfm_gate_bank (clk, rst_n, test_mode, en, d, q, rst_q_n, spare);
  input  clk, rst_n, test_mode, en, d;
  output q, rst_q_n, spare;
  wire   gclk, flop_qn, sync_qn, sync_q, test_mode_n;

  // gated register
  ICGx1_ASAP7_75t_R    u_icg  (.CLK(clk), .ENA(en), .SE(test_mode), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gclk), .D(d), .QN(flop_qn));
  INVx1_ASAP7_75t_R    u_q    (.A(flop_qn), .Y(q));

  // output that the top leaves open
  BUFx2_ASAP7_75t_R    u_spare (.A(flop_qn), .Y(spare));

  // reset synchronizer stage and its test bypass
  DFFHQNx1_ASAP7_75t_R u_sync     (.CLK(clk), .D(rst_n), .QN(sync_qn));
  INVx1_ASAP7_75t_R    u_sync_inv (.A(sync_qn), .Y(sync_q));
  INVx1_ASAP7_75t_R    u_test_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R   u_bypass   (.A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(sync_q), .Y(rst_q_n));
endmodule
