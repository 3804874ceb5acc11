// -----------------------------------------------------------------------------
// cfm_gate_top.v
// Top of the clock-gate release test
// -----------------------------------------------------------------------------
module cfm_gate_top (clk, rst_n, test_mode, en, d, q, rst_q_n);
  input  clk, rst_n, test_mode, en, d;
  output q, rst_q_n;
  wire   test_mode_buf;

  BUFx2_ASAP7_75t_R u_test_buf (.A(test_mode), .Y(test_mode_buf));

  cfm_gate_bank u_bank_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode_buf),
    .en        (en),
    .d         (d),
    .q         (q),
    .rst_q_n   (rst_q_n),
    .spare     ()
  );
endmodule
