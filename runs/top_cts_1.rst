=====================================
Top runs 4 to 9: clock tree of the top
=====================================

The placed top of run 3 has 9,525 register clock pins on ``clk`` and
``aclk``: about 7,900 flops behind 117 clock gates, 1,373 free-running
flops, the four MA macros and the eight banks. Each bank's Liberty view
gives 148 to 203 ps (slow) and 90 to 123 ps (fast) from its ``clk`` pin to
its registers. Three trees were built (``make top-cts``). All timing here is
at the slow corner for setup and the fast corner for hold, in ``func``
mode, on placement parasitics with clock wires estimated as M5. Run 7, the global route, has its own record.

1. Run 4: stock tree
====================

The MA macros' clock pins were taken off ``clk`` before the tree and each
was hung beside the nearest register leaf after it. The tree builder put
the banks and all 119 clock gates on one macro tree and built a subtree of
three levels under each gate::

    [INFO CTS-0011]  Clock net "clk" for macros has 127 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1183 sinks.

The gates then saw the clock about 275 ps before their registers, and the
enable paths lost that much. The worst path before repair ran into the
head gate of lane front 3::

    -542.1   slack (VIOLATED)   u_lane_front_3/u_head_gate/u_icg/ENA
      548.0  gate clock pin, 822.5 at the registers behind it

The register latency was 655 to 880 ps (mean 739 ps), and ``aclk``, whose
tree is small and near its port, arrived 254.7 ps before ``clk``. A second
attempt (run 5) cloned the gates per leaf but kept the stock tree: the
macro tree then held 763 gate copies and got 393 delay buffers, and the
register latency rose to 1,025 ps (mean) with the worst path at -592 ps.
Both runs were stopped before the end of their repair.

2. Run 6: leaf drivers, banks and ``aclk`` balanced
===================================================

The tree hook (``flow/top_cts.tcl``) now builds the bank's kind of tree.
Every group of registers is split in halves until a part has at most 24
flops and 30 um of half-perimeter. A gated part gets its own ``ICGx4``
copy of its gate, a free-running part a ``BUFx5`` and each MA macro a
``BUFx12f`` beside its pin. The builder is given the root nets alone
(``-clk_nets {clk aclk}``), so it balances these drivers and the banks'
clock pins and builds nothing below them::

    Clock: 4 macro leaves, 117 clock gates and 646 copies, 156 register leaves
    [INFO CTS-0010]  Clock net "clk" has 884 sinks.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 11.

The builder allowed for less of the banks' latency than their views give,
and left their registers 139 to 199 ps after the top's mean. The hook after
the tree (``flow/top_post_cts.tcl``) moves each bank's clock pin up the
tree by the number of levels that brings it nearest the mean, and then
puts ``BUFx4`` buffers in front of ``aclk`` until its mean arrival equals
``clk``'s::

    Clock: u_bank_0 registers +153.2 ps from the top's mean at the slow corner, +25.8 after 4 levels up
    Clock: u_bank_4 registers +197.2 ps from the top's mean at the slow corner, -15.0 after 4 levels up
    Clock: u_bank_6 registers +182.5 ps from the top's mean at the slow corner, +73.7 after 4 levels up
    Clock: aclk 220.7 ps ahead of clk before balancing
    Clock: 9 buffers in front of aclk, which arrives 10.3 ps ahead of clk

Each gate's enable now drives all its copies (up to 85 fF and 580 ps of
slew on one gate), which ``repair_design`` buffered (273 buffers) ahead of
the timing repair. The repair then took the worst 30% of the setup
endpoints and all hold endpoints with 20 ps of margin::

    [INFO RSZ-0094] Found 1378 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 7764 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10895 hold buffers.
    Took 1225 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 30 -verbose

3. Result
=========

The latencies below are from ``make top-clock`` on the tree before repair
(``4_1_cts_tree.odb``) and after it (``4_cts.odb``, ``TOP_CLOCK_STAGE=4_cts``).
They are late at the slow corner and early at the fast one, and a bank's
registers are its pin's arrival plus its view's clock tree path.

============================  ======================  ======================
Clock pins (slow, ps)         Tree, before repair     After repair
============================  ======================  ======================
``clk`` free registers        600 to 773, mean 680    600 to 776, mean 649
``clk`` gated registers       633 to 807, mean 695    591 to 807, mean 679
Fan-out registers             644 to 776, mean 676    602 to 777, mean 657
Return registers              630 to 772, mean 675    582 to 678, mean 654
Bank registers                631 to 720, mean 671    631 to 720, mean 657
MA macros                     656 to 729, mean 697    602 to 729, mean 668
``aclk`` registers            635 to 701, mean 677    637 to 703, mean 679
============================  ======================  ======================

At the fast corner the bank registers' mean is 378 ps against 384 ps for
the fan-out and 377 ps for the return registers (after repair).

The tool's own figures after repair (``reports/.../4_cts_clock_skew.rpt``
and ``4_cts_clock_latency.rpt``) count the banks at their pins::

    Clock clk
      777.3 source latency u_fanout_2/bank_req_data[2]$_DFFE_PP_/CLK ^
     -380.4 target latency u_bank_4/clk ^
      377.5 setup skew
      344.5         network latency u_crossbar/return_cfg[6]$_SDFF_PN0_/CLK
              807.3 network latency u_lane_front_1/g_entry[3].entry_q[19]$_DFF_P_/CLK

Timing of ``4_cts.odb`` (``flow/report_timing.tcl``, func)::

    worst slack max -199.4
    tns max -70384.7
    worst slack min -3.5

=========================  ==============  ==============
Figure                     Run 3 (placed)  Run 6 (tree)
=========================  ==============  ==============
WNS func, slow             -141.5 ps       -199.4 ps
TNS func, slow             -27,585 ps      -70,385 ps
Hold WNS func, fast        -8.7 ps         -3.5 ps
Hold buffers               --              10,895
=========================  ==============  ==============

4. Runs 8 and 9
===============

About a hundred leaf drivers (97 gate copies and 6 buffers) in the MA
macros' band see the clock 90 to 120 ps after the rest, whose inputs lie
between 575 and 675 ps. They hang below two buffers (``wire35489`` and
``wire35490``) that the repair of long clock wires after the tree
(``-repair_clock_nets``, 16 buffers in 10 nets) put into branches that the
builder had already balanced. Run 8 gave the builder a distance between
buffers of 60 um, so that it would buffer the long wires itself. The tree
then had 7 to 8 levels in place of 10 to 11, but the repair found the same
ten wires, the same leaves were late and the banks ended up to 77 ps from
the mean, so the run was stopped after the tree and the setting dropped.

Run 9 repeats run 6 on the same settings, after the common repair script
(``flow/post_cts.tcl``) went back to its committed text: the tree hook's
wrapper of ``detailed_placement`` already gives the legalization its reach
(``flow/top_reach.tcl``), and a change to that script would also have
invalidated the bank's clock tree key. Its database is identical to run
6's, byte for byte (29 minutes, ``logs/.../4_1_cts.log``), so every figure
of run 6 holds for it, and the stage key now matches its inputs.

5. Diagnosis and next fixes
===========================

The register latency still spreads over about 200 ps at the slow corner.
Half of it is the late branch of section 4, and the rest comes from leaf
drivers of unequal load (21 to 64 ps of delay for 2 to 25 loads). That
spread is what most of the 10,895 hold buffers repair, and it costs the
worst setup paths up to 100 ps. The next tree should move each late leaf
driver up the tree as the banks are moved, or leave the long-wire repair
to a pass that balances afterwards, and give every leaf a similar load.

The worst setup paths after repair are the clock gates' enables in the
lane fronts and the scheduler (-199 ps), whose copies now sit at their
registers while the enable logic stays in the spine's middle, and the lane
fronts' entry data (-161 ps). Banks 6 and 7 are 64 to 74 ps late, since
the next level up overshoots. The repair took 20 minutes and stopped on its
worst endpoints unchanged after 800 passes.

Not checked here: the ``shift`` mode, whose timing comes from sign-off,
and the clock slew at the typical corner.
