=====================
Top route record 15
=====================

The last finished top, top run 35 after ECO round 3 (top route record 14),
breaks the kit's M3 spacing at the north end of the spine. Its M3 edges
stand 3 nm apart at (115.018, 852.930) um, between the AXI slave's net
``u_axi_regs/_1815_`` and a VDD via stack. The ECO's routes on top run 37
kept the spine's supply pads 25 nm from signals. Even so, they left 24
whole-layout markers at the north end, within x 103.9 to 114.7 and y 844.0
to 854.3 um (metal spacing record 2). This record finds the cause of the
north end's gaps at placement and holds top run 38, which is built with
three changes:

* the lane ready mend in its own synthesis;
* the supply pads' keep-outs in its own detailed route;
* the north guide spread over its box.

1. The north guide's edge
=========================

The north guide (``flow/top_guides.tcl``) holds the AXI4-Lite slave, the
defect interrupt unit and the reset synchronizers in a box at the north
end of the spine. The box is sized for a quarter of the rows' density: from
y 848.5 to 874.8 um across the spine's rows (x 75.4 to 143.4 um). Each
guided cell that global placement left outside the box moved to the nearest
place inside it. On top run 38's netlist, global placement left 2,813 of
the 2,897 guided cells outside the box, south of it. They all moved onto
its southern edge.

``make top-north`` (``flow/top_report_north.tcl``) gives the share of each
bin's area that cells take. The bins are one supply stack column pitch wide
(5.4 um, from one column of M2-to-M5 via stacks to the next) and 5.4 um
tall. It read two placements of top run 38's netlist. Both start from the
same floorplan and global placement, at eight threads:

* one guided as before, from a work tree at ``f5cdc5e`` with the lane
  ready mend applied, in a build folder of its own;
* one guided as now, which is top run 38.

=========================================  ==================  ==================
Figure                                     Guide as before     Guide as now
=========================================  ==================  ==================
Band y 847.8 to 853.2 um after the guides  15 to 266%          14 to 26%
Densest bin after the guides               266% at             36% at
                                           (109.5, 847.8)      (77.1, 853.2)
Densest bin after detailed placement       92% at              36% at
                                           (114.9, 847.8)      (77.1, 853.2)
Bins over 75% after detailed placement     11, all within      none
                                           y 842.4 to 853.2
Cells under a column's M3 pads, after      505 of 3,113        522 of 3,105
detailed placement
=========================================  ==================  ==================

Bins run from the westmost stack column (x 77.1 um) to the eastmost
(x 141.9 um), and the band is the one that holds the box's southern edge.

After detailed placement with the guide as before, the band from y 842.4
to 853.2 um held 80 to 92% cell area between x 104.1 and 120.3 um. With
the flow's one site of padding on each side of every cell, those rows were
full. The rows north of the band, to the core's edge, held 0 to 19%. The
router's violations on top run 37 lay within x 103.9 to 114.7 and y 844.0
to 854.3 um, in that band. The router had no free track there. The keep-outs
beside the supply pads took more tracks, so a signal was left beside a pad.

The guide now spreads its cells over the whole box, each keeping its order
among them. From north to south they take the box's depth evenly by area,
in bands about ten rows deep. Within each band they take its width evenly
by area, from west to east.

After detailed placement with the guide as now, each bin of the box holds
18 to 36% and each bin south of it 0 to 12%. As many cells as before stand
under a column's pads (522 against 505). The change thins the rows there;
it does not keep cells off the columns.

A first form of the change spread the cells in depth alone. It left the
bins under the AXI pins at up to 103% after the guides and 86% after
detailed placement (x 104.1 to 120.3 um), because global placement had
gathered the cells there across the width. That placement was not routed.

2. Bank run 25
==============

Bank run 25 is the bank's flow at ``f5cdc5e``, built from an empty build
folder. The bank's files are the same at ``f9cbd82``. It repeats bank run
24 in every figure that sign-off prints:

* 18 cells swapped to SLVT;
* setup +25.3 ps at SS and hold +9.9 ps at FF;
* wire length 151,105 um;
* static IR drop 0.76%;
* no router violation.

``signoff run signoff/cfm_bank.toml -j 6`` printed ``SIGNOFF PASS
cfm_bank: 29 passed``. Its ``drc`` ran the project's whole-GDS spacing
deck (``own/metal_space``, 15 rules, no marker) and the kit's deck on 36
of the die's 147 windows. Synthesis to views took about 50 minutes on six
threads, beside the other runs of this record.

3. Top run 38
=============

Top run 38 is the top's flow at ``f9cbd82``, on bank run 25's views, with
three changes against top run 35:

* **The lane ready mend.** The mend of DR-32 (RTL freeze record, section
  3.6) is in ``rtl/``, so the top's synthesis carries it. The last
  finished top took it by a netlist patch in its ECO.
* **Keep-outs in the detailed route.** The detailed route holds an M3
  keep-out 7 nm out of each short edge of the supply's via pads while it
  routes, as the ECO's routes did (``flow/top_pre_route.tcl``,
  ``flow/top_post_route.tcl``).
* **The north guide spread**, as in section 1.

The ECO is no longer needed, and the finished top is the routed top after
its threshold-voltage swap (variant ``swap``).

The hooks of the detailed route were first tried on the platform's
``gcd`` through the flow's own route stage. They made 112 keep-outs, the
route ended with no violation after its fourth pass, and the hook after the
route removed all 112.

``.ci/run`` passed in a clone of ``f9cbd82`` with an empty ``HOME``: the
bench, coverage and mutants on the mended RTL, the bank's flow through
global placement with its checks, the early sign-off runs of both levels,
the four-state run and both self-tests.

The stages of top run 38 are recorded below as they end.

Placement took 34 minutes on eight threads. Its repair ended at -164.9 ps
(TNS -21,740 ps) at SS, on placement parasitics. The worst endpoint is
``lane0_req_ready``, whose bound from ``rst_n`` the placement's repair
holds to no margin. The same netlist with the guide as before ended at
-93.2 ps at the same endpoint. The path runs from the pin's buffer down the
spine to lane 0's ready gate and out through its port buffer, whose output
drives 224 fF of wire in the estimate. The hook after global routing
moves the lane ready port buffers and buffers their wires, and on top run
35 this bound was met at global route (400.2 to 411.5 ps against 489 ps).

The tree stage took 1 h 45 min. No leaf was moved: the tree check read
103 leaves, the farthest 120.6 um from its tree buffer. The setup repair
after the tree (margin 50 ps) started from -266.1 ps over 659 endpoints.
It ended at -69.0 ps at ``lane0_req_ready``, the ``rst_n`` bound, which the
global route's hook then met. The hold repair found 7,680 endpoints under
its 20 ps margin and met it with 10,200 hold buffers. The scan inputs had
taken 1,473 more in front of 274 flops. Top run 35 took 7,286 and top run
36 took 1,142. The cause of the count is still not known.

The global route took 25 minutes and ended with no overflow. M3 was the
most used layer, at 37.6%. The hook moved the port buffers of
``lane0_req_ready`` and ``lane2_req_ready`` to the channel ends nearest
their pins, with three and two repeaters. A session of each corner alone
on the global routes (SS for setup and the reset bounds, FF for hold) read
the following:

========================================  ===========================
Figure                                    Global route, top run 38
========================================  ===========================
``rst_n`` to lane 0, 1, 2, 3 ready        329.2, 452.2, 367.0, 416.7 ps
                                          (bound 489 ps)
``aresetn`` to the AXI ready and valid    275.6 to 304.5 ps (bound
outputs                                   800 ps)
``aclk`` paths at SS                      +24.0 ps (``s_axi_rdata[5]``)
``clk`` paths at SS                       -33.7 ps, TNS -796.3 ps
Hold at FF                                +8.5 ps
========================================  ===========================

The worst ``clk`` endpoints are the scheduler's ``lo_data[110]``
(-33.7 ps), the indirect engine's MA write data (``ma_wdata[0]``,
-32.1 ps) and the scheduler's ``lane_request[78]`` (-22.8 ps). Top run 35's
global route read -20.7 ps (TNS -342.5 ps). The detailed route started
from this global route with the supply pads' 75,106 keep-outs, the same
count as the ECO's routes on top run 37. Its first pass took 44 minutes
and left 35,386 violations (top run 37: 35,124), 5,815 of them M3 metal
spacing. Its second pass reached 15,944 violations at 80% after 45
minutes.

The route was then killed for want of memory, 1 h 35 min in, at 42.3 GB.
A dry run of ``make signoff`` (``make -n``) had been started beside it to
read the target's commands. Make runs a recipe line that names ``$(MAKE)``
even under ``-n``, so the bank's sign-off, the scan flush and the
four-state run started. The global route's database stands; the detailed
route starts again from it (``make top-final``).

4. Not run
==========

* The detailed route of top run 38 to its end (killed in its second pass),
  and its swap, whole-layout spacing check and sign-off.
* The whole-layout spacing check and sign-off of any top of the current
  flow.
