================================
Bank run 4: first clock tree run
================================

One run of ``make bank-cts`` tried the clock tree stage and its hook, which
reads the SDC again with the tree built, so that the port budgets count from
the mean clock arrival, and then repairs setup and hold. The stage ran to
its end, on the placement of run 3. Its figures decide the work of the
next stage, not this one.

1. Result
=========

The figures before and after the tree are given below, at the slow corner
for setup and the fast corner for hold. All rest on the macros' typical
view and are estimates.

===============================  =================  ==================
Figure                           Placed (run 3)     After the tree
===============================  =================  ==================
Setup WNS, func                  +52.6 ps           +7.7 ps
Setup WNS, shift                 +52.6 ps           -8.1 ps
Hold WNS, func (fast)            -9.6 ps            -7.3 ps
Hold TNS, func (fast)            -21.8 ps           -109.0 ps
Standard cells (without taps)    10,241             16,267
Standard cell area               1,590 um2          2,150 um2
===============================  =================  ==================

2. Findings
===========

Hold repair added 5,548 BUFx2 cells, a third of the bank's cells. The
macros ask for 50 ps of hold on every input, and the tree put their clock
pins 50 ps after the flops that feed them::

    150.9 ^ u_rmw/cnt_old[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    204.4 ^ u_cnt_sram_0/u_macro/clk (fakeram_256x128)
     50.0   257.1   library hold time

The worst setup paths now end at clock gate enables. The gates sit near
the root of the tree and get the clock about 150 ps before the flops that
launch their enables (queue entry gates from the issue logic, +7.7 ps, and
the input register's gate from the request valids).

The shift figure of -8.1 ps is such an enable check of the input
register's gate. It is timed only because the flow's own timing releases
the case analysis on ``test_mode``, which holds every gate open in shift
mode.

3. Not checked
==============

Routing was not run, and no figure here is from extracted parasitics.
