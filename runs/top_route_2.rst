=================================================
Top run 19: clock tree and routing
=================================================

Run 19's placement (top place record 4) was taken through the clock tree
(``make top-cts``, the scripts of runs 6 and 9), global routing
(``make top-grt``) and the finishing stages (``make top-final``). Timing
below is ``flow/report_timing.tcl`` on the stage's database with the
propagated tree, setup at SS and hold at FF, on the bank's views and the MA
macros' typical view.

1. Clock tree
=============

The tree hook put a leaf driver at every cluster of registers and at each
MA macro, and cloned the clock gates to their loads::

    Clock: 4 macro leaves, 117 clock gates and 895 copies, 166 register leaves
    Clock: u_bank_6 registers +190.5 ps from the top's mean at the slow corner, +51.2 after 4 levels up
    Clock: u_bank_7 registers +240.1 ps from the top's mean at the slow corner, +53.8 after 6 levels up
    Clock: 10 buffers in front of aclk, which arrives -12.4 ps ahead of clk

The register clock pins of ``clk`` arrive between 658.0 and 791.3 ps at
the slow corner and between 376.3 and 462.4 ps at the fast one, a spread of
133 ps and 86 ps (``flow/top_report_clock.tcl`` on ``4_cts.odb``). An
earlier reading of 376 to 791 ps took the two columns of
``report_clock_latency``, whose minimum is the fast corner's early arrival,
for one corner. The groups at the slow corner, late arrival::

    clk gated registers            5881    658.0  707.7  791.3
    clk free registers             1338    671.7  710.8  749.9
    clk fan-out registers          1240    669.3  718.2  756.7
    clk return registers           1125    678.2  711.1  766.0
    clk bank registers                8    650.2  681.1  721.4
    aclk gated registers            188    696.4  734.8  740.9

The head registers' gates, which
missed by 188 ps after the tree of run 12, now pass (+7.8 ps on
``u_lane_front_1/g_slot[1].u_slot_gate``). Setup repair ended at -17.4 ps
on the lane ``req_ready`` outputs, and hold repair stopped with
``RSZ-0064`` on scan paths between gated branches (10,348 hold buffers in
the database)::

    func   worst slack max -17.4   tns max -49.7   worst slack min -71.7   tns min -1382.1
    shift  worst slack max -27.4   tns max -53.6   worst slack min +10.3   tns min 0.0
    Cells: 52736 standard cells without taps, 9424.1 um2, SLVT 14.9%

The worst hold paths run into scan inputs, from ``scan_in[8]`` to the AXI
slave (-71.7 ps) and between two ring entries of lane front 3 whose gate
copies see the clock 116 ps apart (-47.2 ps).

2. Global route
===============

The global route converged without overflow after about 20 of its 50
extra iterations (19 minutes). The router's reports every five
iterations listed 6,548, 2,996, 1,172 and 4 tracks over::

    M3             2892732       1029917           35.60%             0 /  0 /  0
    M5             2231859        673265           30.17%             0 /  0 /  0
    Total         12107726       2848527           23.53%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1763449 um

This closes the routing part of design review DR-20 at global route.

3. Repair at global route
=========================

With the global routes' parasitics, setup repair found 452 violating
endpoints and took the worst 5%. It ended where it started, on the
indirect engine's MA write data::

    [INFO RSZ-0094] Found 452 endpoints with setup violations.
        final |      13 |    1125 |       16 |      1 |    27 |    +0.0% | -524.691 |   -65884.5 |    -5166.9 |     37 | u_indirect/ma_wdata\[4\]$_SDFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1475 endpoints with hold violations.

The same endpoint met the period after the tree, by +115.3 ps on the
tree's database with placement parasitics. Its worst path there starts at
the engine's state register (clock at 735.8 ps), runs through the
command decode's chain of slew buffers, and is captured behind the data
register's clock gate (clock at 623.0 ps), so the capture is 113 ps early.
The tree's database was routed globally again in a session of its own,
with the same settings, and timed on the global routes' parasitics. It
gave::

    worst slack max -1704.3
    worst slack min -69.0
    tns max -204719.8

The clock branches kept their delays. The worst paths run from the
crossbar's bank response registers to the lane output registers at the
middle channel's mouth, and a few from the defect registers. Single nets
on them now load their drivers with 88 to 94 fF, and their wires take
most of the path::

     5   93.8   26.9   73.4 1053.7 ^ u_crossbar/wire29922/Y (BUFx16f_ASAP7_75t_R)
     1    0.7   98.1 1167.1 2220.8 ^ u_crossbar/_09703_/Y (OA22x2_ASAP7_75t_R)
     1   87.6  272.3   95.7 2316.4 ^ u_crossbar/_09706_/Y (AND4x2_ASAP7_75t_SL)
              2212.6  739.5 3055.9 ^ u_crossbar/lane_data_n_q[83]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            -1704.3   slack (VIOLATED)

The global route's iterations removed the overflow by sending such nets far
around the crowded mouths of the middle channel, where all 519 lane output
registers stand in two boxes of 12 x 24 um. The next placement must spread
those registers and their crossbar logic over more of the spine's height
(taller mouths, with the MA macros moved further from the channel) or take
the first pass's overflow down further, so that the iterations have less to
move. This is also the likely cause of the indirect engine's miss above,
whose MA read data reaches it through the same region. Hold repair then started from
-69.1 ps and stopped improving at -22.9 ps against its margin of 20 ps, on
``scan_in[8]`` into the AXI slave's first scan flop, while it went on
inserting buffers elsewhere. It was stopped after 22 minutes and 560
passes, and with it the stage, so no database of it was written.

The global route was started again with the repairs after it left out
(``SKIP_INCREMENTAL_REPAIR = 1``), so that the route reaches the detailed
router and the last violations go to an ECO on the routed database. Its
stages were run with the flow's own recipes of ``flow/top.mk`` and not
through ``make top-final``, because the indirect engine's RTL text had
changed since run 19's synthesis (same logic, proven equivalent) and the
stage keys would have started the top again from synthesis.

4. Open
=======

The clock tree spreads by 133 ps at the slow corner, most of it among the
gated registers (658 to 791 ps), whose gate copies have unequal loads. The
next tree must even out the leaf drivers' load. The larger open item is
the setup loss on the global routes' parasitics in section 3.
