=================================================
Bank run 7: plain input registers and depth 8
=================================================

Run 3 placed the bank with a shared input register, in front of which each
request port's valid steered its lane's 77 bits through buffers (248 of the
bank's 356 ps). Its clock tree trial then showed the queue entry gates
enabled from the issue logic's grant. The RTL was changed to give every
input its own plain register, to make each queue a circular buffer whose
entry gates depend on registered pointers only, and to set ``QUEUE_DEPTH``
to 8. The bank was then synthesized and placed again (``make bank-synth
bank-place``) and timed at the slow corner with ideal clocks.

1. Result
=========

The two placements are compared below. Slack rests on the typical-only
macro views and is an estimate.

===============================  =================  =================
Figure                           Run 3              Run 7
===============================  =================  =================
``QUEUE_DEPTH``                  4                  8
Standard cells (without taps)    10,241             14,210
Standard cell area               1,590 um2          2,390 um2
Core                             66.4 x 170.6 um    71.1 x 183.1 um
Utilization                      51.7%              51.2%
SLVT cells                       18.7%              18.1%
Scan flops                       2,260 in 4 chains  3,923 in 4 chains
Setup WNS, TNS (slow)            +52.6 ps, 0 ps     +21.7 ps, 0 ps
Hold WNS (fast, before tree)     -9.6 ps            -8.7 ps
Worst request port path          248 of 356 ps      49 of 356 ps
Global placement overflow        0.10               0.099
===============================  =================  =================

2. Worst path
=============

The worst path now starts at the tick counter and ends at the north session
macro's address pin (790.3 ps against 812.0 ps required). The tick bit
reaches many loads (83 ps register, 67 ps inverter, 70 ps buffer) before the
arrival-cycle slot compare of ``u_queue_1``, the head select, the grant, the
entry and address selects and three repeaters across the bank (157 ps). A
local registered copy of the tick in each queue would take most of the first
220 ps out of the path.

3. Not checked
==============

No clock tree, routing or extraction was run on this netlist in this run.
