=================================
Four-state run 1: top after reset
=================================

``scripts/fourstate.sh`` compiles the whole RTL with the project's macro
models in Icarus and runs ``tb/cfm_fourstate_tb.sv``. Both resets are held
for 16 ``clk`` cycles, the minimum length, from an unknown start. Every
control output (lane ``ready`` and ``rsp_valid``, the AXI4-Lite ready and
valid outputs, ``irq``) must then be 0 or 1 at every edge, ``irq`` and
``rsp_valid`` must stay 0 through the clear walk and one full sweep of
65,536 cycles with nothing configured, a descriptor on each lane must be
answered without unknown bits, and ``ready`` must fall in the cycle in which
``rst_n`` is asserted with ``valid`` held high.

1. Result
=========

The two runs are listed below.

===================  ===========================================  ==========
Run                  Result                                       Time
===================  ===========================================  ==========
as committed         FOURSTATE PASS, lane ready 267 cycles after  88 s
                     release
``+skip_reset``      FOURSTATE FAIL, 132,358 errors: every        72 s
                     control output unknown, ready never rises
===================  ===========================================  ==========

The second run is the bad input that shows the check can fail: without a
reset every register stays unknown.

2. Not checked
==============

The run does not exercise scan or test mode, and it checks the RTL, not a
netlist. Icarus warns that it makes some ``always_comb`` blocks sensitive to
whole vectors, which changes no result.
