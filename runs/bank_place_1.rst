================================
Bank run 3: placement and timing
================================

The bank RTL of commit 1d4053f was taken through detailed placement
(``make bank-place``) with scan flops, the RTL's clock gates, 5% OCV, the
10% derate of the typical-only macros and 27 ps of setup uncertainty, and
timed at the slow corner with ideal clocks (``make bank-timing``). The
macro delays rest on the typical view alone, so every slack here is an
estimate.

.. image:: cfm_bank_placed.png
   :width: 180

1. Result
=========

The placed bank is summarized below.

===============================  =====================  ==================
Figure                           Placed bank            Plan
===============================  =====================  ==================
Core                             66.4 x 170.6 um        74 x 190 um
Utilization                      51.7%                  52%
Standard cells (without taps)    10,241                 --
Scan flops, chains               2,260 in 4 chains      4 chains
SLVT cells                       18.7%                  at most 28%
Setup WNS, TNS (func, slow)      +52.6 ps, 0 ps         at least -45 ps
Setup WNS (shift, slow)          +52.6 ps               --
Hold WNS (fast, before tree)     -9.6 ps                repaired later
Global placement overflow        0.10                   --
===============================  =====================  ==================

``signoff run signoff/cfm_bank.toml --early`` on the same database passed
its constraint, exception and tap checks (SIGNOFF PARTIAL, as an early run
always is).

2. Worst paths
==============

The twenty worst endpoints are the bank's input register, fed from the
request ports::

    Startpoint: req1_valid (input port clocked by clk)
    Endpoint: req_data_q[38]$_DFF_P_
         533.0  533.0 v input external delay
    33  24.1  150.1  85.1  662.7 ^ place2329/Y (BUFx2_ASAP7_75t_L)
                         780.6   data arrival time
                          52.6   slack (MET)

Each request valid selects its lane's 77 data bits into one register, so
one port drives a select of about 80 loads. The path has 356 ps on the
bank's side and uses 248 ps of it, a third of it in the select's buffers.

The worst path between registers, +74 ps, runs from the input register's
valid through the queue head, the slot compare and grant of
``cfm_bank_issue`` and the address select to the address pins of the north
session macro, the last 150 ps in three repeaters across the bank.

3. Not checked
==============

Timing here uses ideal clocks and placement parasitics. Hold is not
repaired before the clock tree. Routing, its overflow and DRC were not
run.
