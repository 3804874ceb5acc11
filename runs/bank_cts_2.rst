=====================================
Bank runs 8 and 9: clock tree by leaf
=====================================

The bank at ``QUEUE_DEPTH`` 8 has 3,927 register clock pins: 3,266 flops
behind 44 clock gates, 657 free-running flops and four macros. Run 8 kept
the stock tree and only moved the macros onto the register tree. Run 9
built the tree that the flow now uses. Run 8 started from the placement of run 7, and the
figures of run 9 are from the placement that the routed bank of run 12
used, whose core had grown by 0.54 um for the macros' pin tracks. Both
were timed with 5% OCV and the 10% macro derate. The macros have a typical
view only, so every slack here is an estimate.

1. Run 8: stock tree, macros hung on it afterwards
==================================================

The macros' clock pins were taken off ``clk`` before the tree and each was
given a buffer beside the nearest register leaf after it. The repair then
stopped::

    [INFO RSZ-0046] Found 4253 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3394 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder had put all 44 clock gates on its macro tree, clustered in
fours over the whole bank (``maximum cluster diameter of 176.6 um``), and
built a subtree of two levels under each gate. The gates therefore saw the
clock about 100 ps before their registers. Their setup time is 72 to 88 ps,
so the test enable and enable paths missed by up to 59 ps before repair.
The free-running flops came 15 ps after the gated ones, and the two north
macros had no register leaf within 50 um, so their buffers hung on long
wires and were clocked after every flop.

2. Run 9: leaf drivers at their loads
=====================================

The clock tree hook (``flow/cfm_bank/cts.tcl``) now gives every clock pin a
leaf driver beside it before the tree is built. Each group of registers is
split in halves across its longer side until a part has at most 24 flops
and 30 um of half-perimeter. A gated part gets its own copy of its clock
gate (``ICGx4``, with the same clock, enable and test enable), a part of
input registers a ``BUFx6f``, any other free-running part a ``BUFx5`` and
each macro a ``BUFx12f`` beside its pin. The tree builder is given the root
net alone (``-clk_nets clk``), so it balances one tree over these 288
drivers and builds nothing below them. The hook after the tree gives any
driver that the builder left one level short the missing ``BUFx8`` (three
here, two of them macro drivers). Clock wires are estimated as M5.

The input registers are meant to be early. Their hold check counts from the
mean clock arrival with no delay outside, and with OCV they need about
10 ps in hand at the fast corner. Their faster leaf gives them 13 ps at the
slow corner, within the 44 ps that sign-off allows a port register.

3. Result
=========

Latencies are midway between early and late, from ``make bank-clock``.

===============================  ====================  ====================
Figure                           Run 8 (stock tree)    Run 9 (leaf drivers)
===============================  ====================  ====================
Register latency, slow           245 to 306 ps         198 to 239 ps, mean 225
Register latency, fast           --                    112 to 135 ps, mean 127
Input registers, slow            273 to 306 ps         198 to 220 ps, mean 213
Macro clock pins, slow           304 to 337 ps         220 to 227 ps, mean 225
Gate clock ahead of registers    about 100 ps          about 35 ps
Tree buffers                     --                    102 BUFx8, 10 BUFx12
Leaf drivers                     44 gates              228 ICGx4, 39 BUFx6f,
                                                       17 BUFx5, 4 BUFx12f
Hold buffers                     3,394, then RSZ-0060  2,721
Setup WNS, func, slow            -59.4 ps, unrepaired  +9.0 ps
Setup WNS, shift, slow           --                    +7.4 ps
Hold WNS, func and shift, fast   -60.8 ps, unrepaired  +9.9 ps
Standard cells                   --                    17,368
===============================  ====================  ====================

The gated registers' latency (mean 227 ps at the slow corner) is within
3 ps of the macros', so the macros are no longer clocked after the flops
that feed them. The first tree at ``QUEUE_DEPTH`` 4 (run 4) needed 5,548
hold buffers. Most of the 2,721 here sit on scan hops between neighbouring
leaves (slack 0 to 10 ps before repair against the 10 ps margin) and on the
input registers' data pins.

The worst setup path still runs from the tick register through a queue's
slot compare and the issue grant to a macro's address pin::

    Startpoint: tick[1]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_cnt_sram_0/u_macro (rising edge-triggered flip-flop clocked by clk)
                          246.5  246.5   clock network delay (propagated)
        14   18.3   80.9   66.4  450.2 ^ place2302/Y (BUFx3_ASAP7_75t_L)
         1    0.6   15.0   72.9  523.1 v u_queue_1/_3249_/Y (XNOR2x2_ASAP7_75t_R)
        10   10.9   70.8   58.5  692.6 ^ u_issue/_252_/Y (AND4x2_ASAP7_75t_SL)
                   32.3    2.5 1016.9 ^ u_cnt_sram_0/u_macro/addr_in[4] (fakeram_256x128)
                          206.1 1095.1   clock network delay (propagated)

The tick register is a free-running flop, and with OCV its late launch and
the macro's early capture lie 40 ps apart, of which 8 ps come back as
reconvergence credit. The path spends 367 ps from the tick register's
clock to the end of the slot compare. The fix in the RTL that it calls for
is given in the sign-off record.

4. Not checked
==============

The flow has no typical corner, so clock pin slew at TT was measured by
sign-off alone (49.2 ps at most against 60 ps, run 15). The flow's SDC
leaves ``scan_en`` and ``test_mode`` free, so the repair also met paths from
them to the gates' test enables that neither sign-off mode times.
