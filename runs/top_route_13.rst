=====================
Top route record 13
=====================

Top runs 34 and 35 carry two changes of the top's flow after top run 33:
a tree stage that moves a leaf hung far from the tree to the nearest branch
end, and lane ready port buffers at the channel end nearest their pins.
The RTL and the constraints are those of top run 33. Both runs started
from an empty build folder (``/var/cache``), with eight threads for the top
and six for the bank, and read bank run 21's views (top run 34) or those of
bank run 22, which rebuilt bank run 21 from the same files (top run 35).

1. The tree check
=================

Top run 33's tree stage stopped at the flow's tree check: the tree builder
hung one south-end cluster (three of the crossbar's clock gates, a register
leaf and bank 7's clock pin) from a branch end 500 um north, through three
wire buffers, since the branch ends at the south end were full (15 clusters
each). ``flow/top_tree_rehang.tcl``, sourced before the check, moves each
leaf farther than the check's limit to the nearest tree buffer that drives
leaves and removes the wire buffers left without a load. On run 33's
placement ``clkbuf_leaf_101_clk`` moved from ``clkbuf_3_4_1_clk`` (500.3 um)
to ``clkbuf_3_0_1_clk`` (140.8 um), two wire buffers went, and the farthest
leaf stood 176.1 um from its tree buffer.

2. Lane ready outputs level with a bank
=======================================

``rst_n`` to each ``laneN_req_ready`` is bounded to 489 ps (the period
less the output budget). On run 33's placement lanes 0 and 2 took 511 and
514 ps, 164 ps of it in the wires from the lane front's gate to the port
buffer at the outer end of channel 2 and from there 140 um along the strip
to the pin, which stands level with bank 2 or 3, where no rows are.

A first version of the global route stage's hook put the port buffer at
the spine's edge level with the pin (327 and 328 ps in a session of the
hook alone on run 33's placement). On top run 34 the pin's net then had to
cross bank 2 or 3, where the top has only M7, which runs north-south; the
global route took it round through a channel unbuffered, and the run was
stopped at the global route.

The hook now puts the ready port buffer of a lane whose pin is level with
a bank at the outer end of the channel nearest the pin (channel 0 for lanes
0 and 2), where the port buffers' rows are, and spreads the repeaters
between the gate and the port buffer along the new way. It stops with
``FLW-0987`` if a ready pin's net holds anything but its port buffer and
with ``FLW-0988`` on a bank with no channel beside it. On top run 34's tree,
with placement parasitics at SS, in a session of the hook alone:

========  ================  ===========================  ==============
Lane      Before the hook   Buffer moved, no spreading   Hook as landed
========  ================  ===========================  ==============
0         522.7 ps          499.8 ps                     404.7 ps
1         452.1 ps          not moved                    not moved
2         525.7 ps          501.1 ps                     403.6 ps
3         461.0 ps          not moved                    not moved
========  ================  ===========================  ==============

3. Top runs 34 and 35
=====================

Top run 34 was built at ``e02edd5``, whose files for the build are those of
``4c94109`` but for the order of two comment lines in the top's common
constraints. It reached the detailed route, which stood at 308 violations
after its eleventh pass when the machine was replaced; nothing of it beyond
the global route was kept. Top run 35 rebuilt both levels at ``4c94109``
from an empty build folder. Bank run 22 took 28 minutes to its views and
repeated bank run 21 in every figure that sign-off reads (``SIGNOFF PASS``,
setup +23.9 ps, hold +8.1 ps, 32 cells swapped). Top run 35 repeated top
run 34 in every figure that both runs printed, down to the tree's moves and
the global route's figures below.

The tree stage took 83 minutes. The rehang moved ``clkbuf_leaf_101_clk``
from ``clkbuf_3_4_1_clk`` (500.3 um) to ``clkbuf_3_0_1_clk`` (140.9 um) and
removed two wire buffers; the tree check then read 102 leaves, the farthest
174.0 um from its tree buffer. The setup repair after the tree ended at
-3.6 ps (``lane2_req_ready``'s clocked path); the hold repair found 7,586
endpoints under its 20 ps margin and met it with 7,286 hold buffers (top
run 31: 1,858; top run 32: 9,865; the cause of the count is not known).

The global route took 19 minutes and cleared its overflow after 9 extra
iterations. The hook moved ``lane0_req_ready``'s port buffer from
(199.9, 441.2) to (204.8, 657.4) and ``lane2_req_ready``'s from
(18.8, 441.4) to (13.0, 657.4) um, each with two repeaters spread over
about 145 um. The figures below are from sessions of one corner each on
the global routes (SS for setup and the reset paths, FF for hold), with
clear arcs traced:

========================================  ===========================
Figure                                    Global route, top run 35
========================================  ===========================
``rst_n`` to lane 0, 1, 2, 3 ready        411.5, 404.2, 400.2, 404.0 ps
                                          (bound 489 ps)
``aresetn`` to the AXI ready and valid    250.1 to 256.6 ps (bound
outputs                                   800 ps)
Other setup at SS                         -20.7 ps, 55 endpoints,
                                          342.5 ps in all
Hold at FF                                +9.6 ps, no endpoint under 0
Slew pins, SS and FF                      258, 183
Capacitance pins                          0
========================================  ===========================

The worst setup endpoints are an enable of a crossbar clock gate
(``u_crossbar/_10538__4/ENA``, -20.7 ps), the scheduler's lane request
registers (-17.4 ps), lane 3's slot register (-15.0 ps) and fan-out 0's
request data (-13.9 ps). The slowest slews are the indirect engine's MA
read inputs (``u_indirect/_2788_/A1``, 492.3 ps against 320 ps) and the
scan enables of the crossbar's and the scheduler's registers (up to
394.7 ps).

4. Top run 35 routed
====================

The detailed route took 3 h 11 min and stopped at its limit of 30 passes
with 5 violations, all on M3: two shorts (``u_defect_irq/_0524_`` to VDD at
(114.93, 844.81) and ``net1055`` to ``u_axi_regs/_1053_`` at
(110.45, 853.03)) and two spacing violations to the rails at the north end,
beside the rails' via pads at the columns where top runs 26 and 28 left
theirs, and one spacing violation on ``u_scheduler/_04318_`` at y 491.4 um.
Fill, finish and the GDS merge took 12 minutes. The figures below are from
sessions of one corner each on the flow's extraction (SS for setup and the
reset paths, FF for hold):

========================================  ==============  ==============
Figure                                    Global route    Routed
========================================  ==============  ==============
``rst_n`` to lane 0 ready                 411.5 ps        336.9 ps
``rst_n`` to lane 1 ready                 404.2 ps        350.1 ps
``rst_n`` to lane 2 ready                 400.2 ps        329.7 ps
``rst_n`` to lane 3 ready                 404.0 ps        375.4 ps
``aresetn`` to AXI ready and valid        250.1 to        238.4 to
                                          256.6 ps        241.9 ps
Other setup at SS                         -20.7 ps, 55    -43.4 ps, 68
Hold at FF                                +9.6 ps         -7.0 ps, 6
Slew pins, SS and FF                      258, 183        276, 118
========================================  ==============  ==============

The bound of the reset paths is 489 ps for the lane ready outputs and
800 ps for the AXI outputs, so every one is met on the routed top by 113.6 ps
or more. The worst setup endpoints are the scheduler's lane request
registers from lane 1's control copy (-43.4 ps), fan-out 0's configuration
data (-40.4 ps) and the scheduler's ``hold_last`` registers (-26 to
-32 ps); each is 20 to 30 ps worse than on the global route. The hold
misses at FF are AXI write data inputs (``u_axi_regs/w_data_q[0]``,
-7.0 ps) and the defect unit's ``irq_pending[1]`` (-5.4 ps).

5. Sign-off and own checks
==========================

``signoff run signoff/cfm_top.toml -j 6`` ran on run 35 with drc, bench,
coverage, mutants, gatesim, equiv and rtl left out to save time. Of the
checks that had ended at this record's commit, these failed or stayed open:

* lvs: the two router shorts above.
* crossings: ``rst_n`` reaches 37 points in the lane fronts that are not
  synchronizers: the enables of 29 clock gates (``u_lane_front_0._3373_``
  and its clones, and their like in the other lanes), and each lane's
  ``lookup_ce`` and ``ready_q``. The gate that holds ``laneN_req_ready`` low from the pin
  also feeds each lane front's accept logic, so the pin reaches those
  enables without a synchronizer. Top run 33's placement was never signed
  off, so this fault of the gate shows here first.
* slack: setup -43.4 ps at SS in both modes (66 of 25,507 endpoints,
  1.002 ns in all); hold -12.7 ps at SS, -8.6 ps at TT and -5.4 ps at FF,
  at ``u_defect_irq/irq_pending[1]`` from ``hold_valid_q[1]``.
* electrical: 276, 126 and 118 slew pins at SS, TT and FF.

* clocks: clk's port registers spread 46.1 ps at SS (at most 44.45 ps),
  4 of 856 over, worst ``u_lane_front_2/e0_seq[6]`` at 531.7 ps against a
  mean of 577.8 ps.

lock, rebuilt, design, size, structure, placement, parasitics, corners,
power, grid, sdc, constrained, exceptions, macros and ir (static drop 0.96%
on VDD and 0.79% on VSS) passed. The other checks (routing, levels, goals,
record) had not ended at this record's commit.

The project's flat timing and boundary skew ran on the flow's netlist and
extraction of the routed top (the flow writes the same extraction that
sign-off reads) with the bank's from bank run 22's sign-off:

====================  ==============================================
Session               Result
====================  ==============================================
func, SS              setup -43.4 ps (1,001.6 ps in all), hold -12.7 ps
func, FF              setup +194.5 ps, hold -5.4 ps
shift, SS             setup -43.4 ps (1,001.6 ps in all), hold -12.7 ps
shift, FF             setup +191.5 ps, hold -5.4 ps
Boundary skew, SS     -12.7 to +11.5 ps; banks 1, 4, 5, 7 over 8 ps
Boundary skew, FF     -7.8 to +13.0 ps; banks 1 and 7 over 8 ps
====================  ==============================================

In shift mode the sessions released ``test_mode`` at 2,967 clock-gate test
enables and timed 90,607 of 93,604 endpoints; the rest are the released
test enables themselves (2,967), 14 endpoints whose arcs are cut and 16
without a check. Each session fails on those 16: the ``rsp_lane[1:0]``
output buffers of the eight banks (``output608`` and ``output609``), whose
outputs the top leaves unloaded, so they end no path. The hold misses at
SS and FF are the defect unit's ``irq_pending`` registers behind its
``hold_valid_q`` stage.

6. Not run
==========

The ECO stage (``make top-eco``), the partition budget, the scan flush of
the routed top, ``make signoff`` from an empty build, and sign-off's drc,
bench, coverage, mutants, gatesim, equiv and rtl checks on run 35 were not
run.
