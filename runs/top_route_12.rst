=====================
Top route record 12
=====================

Bank run 21 and top runs 32 and 33 carry three RTL changes after the freeze
(RTL freeze record, sections 3.3 to 3.5), clear arcs traced in the top's
constraints, and the shift-mode flat timing sessions released at the clock
gates. All runs started from an empty build folder (``/var/cache``), with
eight threads for the top and six for the bank.

1. Bank run 21
==============

Built at ``bb29fa9`` (acknowledge rule). Synthesis to GDS and views took
28 minutes. Sign-off read setup -24.6 ps at SS on 8 of 8,529 endpoints
(``u_queue_0/read_ptr[2]`` to ``u_rmw/s1_fields[54]``, 114.9 ps in all),
against +13.2 ps on bank run 20; the flow's own extraction read the same
figure, so the miss is placement noise of the small RTL change, not an
extraction gap.

It was mended on the routed database by a scripted stage. The first try,
``flow/eco.tcl``, stopped on the installed OpenROAD with EST-0104
(inconsistent parasitics state) until its incremental route was started
ahead of the extraction and placement named as the estimator's source.
It then added three cells and rerouted 21 nets, and the ECO route left 120
violations after 64 passes, shorts at the new cells. ``repair_timing
-sequence vt_swap`` crashed the tool. The stage kept is ``flow/eco_vt.tcl``,
which swaps cells of the worst paths to SLVT, whose footprint and pins are
those of the cell it replaces, so no wire changes. It fails if a cell is
added or a swapped cell's pins differ, and failed as it should when a scratch
copy swapped ``_0737_`` to a larger inverter (FLW-0976).

==========================  ===============  ===============
Figure                      Before the swap  After the swap
==========================  ===============  ===============
Cells swapped               --               32
Setup, flow's extraction    -24.6 ps         +16.3 ps
Hold, flow's extraction     +8.1 ps          +8.1 ps
Sign-off setup at SS        -24.6 ps         +23.9 ps
Sign-off hold               --               +8.1 ps
Wire length                 150,566 um       150,566 um
==========================  ===============  ===============

``signoff run signoff/cfm_bank.toml --record`` then printed ``SIGNOFF PASS
cfm_bank: 28 passed``, and ``runs/signoff.csv`` holds its figures. A
session of the routed bank alone in shift mode timed 3,927 of 3,927
register clock pins with ``test_mode`` released at the gates' test enables,
against 661 without.

2. Top run 32
=============

Built at ``ca2a334`` (acknowledge rule, strobe fix, clear arcs traced) on
bank run 21's views, without the lane ready gate. Placement took 30
minutes, the tree stage 70, global route 18 (0 overflow after 13 extra
iterations) and the detailed route and finish 100 (0 violations after the
last pass).

With clear arcs traced, the path from ``rst_n`` to each lane ready output
ran from the north edge down the spine to the lane front's ready
synchronizer, through its clear and the ready register's clear, and out
through a channel to the lane pin. Lane 0 on the global route at SS:

========================================  ==========
Segment                                   Time (ps)
========================================  ==========
Pin to the synchronizer's clear           163
Synchronizer clear to Q, test mux         134
Ready register clear to Q                 130
Output buffers and wire to the pin        241
Total, against a bound of 489             668
========================================  ==========

The tree stage's hold repair could not mend the removal checks at the ready
registers' clears without lengthening that path, and ended at -11.2 ps
after 9,865 hold buffers (top run 31: 1,858). The figures below are from
sessions of one corner each (SS for setup, FF for hold).

====================================  ==============  ==============
Figure                                Global route    Routed
====================================  ==============  ==============
rst_n to lane ready outputs           538 to 668 ps   540 to 662 ps
Other setup misses at SS              11, -42.0 ps    22, -32.1 ps
Hold at FF                            -9.3 ps, 2      -5.3 ps, 13
Slew pins, SS                         140 (flow)      208
Router violations                     --              0
====================================  ==============  ==============

The routed hold misses are the removal check at lane 1's ready register
(-5.3 ps), AXI write data and lane front registers (-0.3 to -3.3 ps). The
run has not been signed off.

3. Top run 33
=============

Built at ``6e7c4eb``: ``req_ready = ready_q & arst_n``, with the ready
register's clear and synchronizer gone. At placement at SS the lane ready
outputs fall 483 to 514 ps after ``rst_n`` (lanes 1 and 3 meet 489 ps,
lanes 0 and 2 miss by 22.1 and 25.2 ps, against 601 to 830 ps on run 32's
placement). What is left is mostly the way from the output buffer to the
pin, 71 ps with a 218 ps slew, as the northern lanes' pins stand beside a
bank where no rows are.

The tree stage stopped on the flow's tree check (``FLW-0986``): leaf
``clkbuf_leaf_101_clk`` stands 500.3 um from ``clkbuf_3_4_1_clk`` through
three wire buffers. Global route, detailed route and sign-off did not run.

4. Not run
==========

Top sign-off, flat timing, boundary skew, the partition budget and the scan
flush were not run on either top run. Run 32 is superseded by the lane
ready gate and was kept for its routed figures only.
