=======================
Metal spacing record 1
=======================

The finished top (top run 35 after ECO round 3) passed sign-off's ``drc``
while its GDS held an M3 gap under the kit's 18 nm at (115.018, 852.930) um,
where the ECO's detailed route had left a signal's via pad beside a VDD via
stack (top route record 14). This record holds the whole-layout spacing
check written for such gaps, its figures on the bank, the route setting
that clears the bank's, and the ECO round written for the top's gap.

This build started from an empty build folder (``/var/cache``) at
``133227e``'s files. Its bank, bank run 23, rebuilt bank run 22 and
repeated it in the figures that its flow prints (32 cells swapped, hold
+8.1 ps after the swap).

1. What sign-off's DRC reads
============================

On ASAP7, sign-off's ``drc`` runs the flow's KLayout deck and, on a die of
more than 36 windows of 10 um, reads 36 of them or a fifth, whichever is
more. The deck's M1 to M3 spacing rules take the marker of each gap under
the rule's value and drop it where it touches an edge of another width
class: ``M3.S.1`` (18 nm) drops every marker that touches an edge of less
than 36 nm, ``M3.S.2`` (25 nm) every marker that touches an edge of 36 nm
or more, ``M3.S.3`` and ``M3.S.4-5`` likewise. A gap between a tip (a line
end of 36 nm or less) and a side is judged by none of them, and neither is
a gap under 18 nm that a via pad's short edge bounds.

The kit's design rule manual (table 3.12.1, for M1 and, unless stated,
M2 and M3) sets:

==========  =====  ==========================================================
Rule        Value  Facing edges
==========  =====  ==========================================================
M1.S.1      18 nm  side to side, both over 36 nm
M1.S.2      25 nm  tip to side, one 36 nm or less and the other over 36 nm
M1.S.3      27 nm  tip to tip, both 24 to 36 nm
M1.S.4      31 nm  tip to tip, both under 24 nm
M1.S.5      31 nm  tip to tip, one 24 to 36 nm and the other under 24 nm
M1.S.6      20 nm  corner to corner
==========  =====  ==========================================================

2. The whole-layout check
=========================

``scripts/metal_space.drc`` measures M1, M2 and M3 of the merged GDS, every
shape, in KLayout's hierarchical mode: ``S.min`` (any two edges under
18 nm, Euclidean), ``S.1``, ``S.2``, ``S.3`` and ``S.4-5`` by the table
above, with projection. A short edge counts as a tip only where both its
corners are convex, as the manual draws tips; a step, such as a via pad
standing out of a wider shape, is held to the 18 nm of ``S.min`` alone.
The corner rule ``S.6`` is not measured. ``scripts/metal_space.py`` runs
the deck and fails on any marker, a missing layout or a report that lacks
a rule. ``make own-metal-space-test`` (in CI) draws a clean layout, which
passes, and one gap for each rule, which gives exactly the expected
markers (``S.min`` 2, ``S.1`` 1, ``S.2`` 2, ``S.3`` 1, ``S.4-5`` 2,
including a tip 15 nm from a side, the top's case); a missing layout
fails.

All 848 cells of the platform's L, R, SL and SRAM cell layouts, placed
apart in one layout, gave no marker.

3. Bank run 23
==============

On bank run 23's GDS (1 min 50 s on four threads):

==========  =======  =====  =====
Rule        M1       M2     M3
==========  =======  =====  =====
S.min       0        0      0
S.1         0        0      0
S.2         2,638    0      0
S.3         0        0      0
S.4-5       2,415    0      0
==========  =======  =====  =====

Each marker read is a V1 via pad of the router standing out of a cell's
M1 pin, whose end then faces the cell's other M1 closer than the tip
rules allow. At (23.460, 154.755) um the pad (x 23.472 to 23.490) stands
1 nm out of a ``BUFx2``'s pin (left edge at 23.473); its 22 nm end is 24 nm
from the cell's other M1, against 25 nm (``M1.S.2``). At (35.561, 173.380)
um the pad (x 35.532 to 35.550) stands 9 nm out of an ``SDFHx1``'s pin
(35.541); its end is 22 nm from the tip of the pin's arm at 35.572, against
31 nm (``M1.S.4``). Without the pads both gaps are exactly at the rule.

Sign-off's ``drc`` alone (``--only drc --seed 1``) on the same GDS passed:
its deck ran on 36 of the die's 147 windows and noted 13,037 markers in 14
rules that stock blocks break too, which it does not judge.

4. Vias within the pins
=======================

The router's ``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``
(the flow's ``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER``) keeps a
via's M1 within the pin it lands on. Bank run 23's global route was routed
again with it, in a build folder of its own:

==========================  ==================  ==================
Figure                      Bank run 23         Same route, vias
                                                within the pins
==========================  ==================  ==================
Violations after pass 1     5,685               5,774
Violations after pass 7     0                   0
Spacing markers, M1 to M3   5,053               0
==========================  ==================  ==================

Both levels' flows now route so (``flow/cfm_bank/config.mk`` and
``flow/cfm_top/config.mk``, detailed routing), and the ECO's routes pass
the same flags.

Bank run 24 is the bank's flow as committed, built from an empty build
folder in a clone of its own:

==============================  ==================  ==================
Figure                          Bank run 23         Bank run 24
==============================  ==================  ==================
Violations after pass 1, 7      5,685, 0            5,883, 0
Setup before the swap (flow)    -24.6 ps            -0.9 ps
Cells swapped to SLVT           32                  18
Setup, hold at sign-off         +23.9, +8.1 ps      +25.3, +9.9 ps
                                (bank run 22)
Wire length                     150,566 um          151,105 um
                                (bank run 22)
Static IR drop                  0.76%               0.76%
Spacing markers, M1 to M3       5,053               0
Sign-off                        ``SIGNOFF PASS``    ``SIGNOFF PASS``
                                (bank run 22)
==============================  ==================  ==================

Bank run 24's route counted 5,883 violations after its first pass, where
the same setting on a copy of bank run 23's global route counted 5,774;
whether the two global routes differ was not checked.

Sign-off ran twice on bank run 24: in the clone, where the lock could not
be compared, and again in the project's folder with the same database,
where it compared the lock, passed 28 checks and wrote the bank's figures
to ``runs/signoff.csv`` (``--record``).

5. The keep-out round
=====================

The top's gap lies where the router left a signal's via pad beside a VDD
via stack on every route of the north end since top run 26, however many
passes it ran. ``make top-eco3`` (``flow/top_eco_keepout.tcl``) starts from
the second ECO round's database and the first round's route report: each
violation between a signal net and a supply net becomes an obstruction of
the gap's size on its layer, the signal loses its wires and is routed
again, for at most two rounds, and the obstructions are removed before the
database is written (``flow/eco_keepout.tcl``). It has not run on the top.

``make eco-keepout-test`` (``scripts/eco_keepout_test.tcl``) runs one round
on the routed bank with a report that it writes: a violation between the
net ``_0000_`` and VDD 3 nm west of one of its M3 segments, one between two
signals and one between VDD and VSS. On bank run 23's routed database (19
minutes on four threads):

* the reader returned the first violation alone, with its box, and stopped
  on a report without a readable box (FLW-0998);
* the router stopped once on a pin without an access point (DRT-1231,
  ``u_queue_3/g_entry[6].entry_q[31]$_DFF_P_/SE``, a net the test had not
  touched); that net lost its wires and the route ran again;
* ``_0000_`` was routed again with no M3 segment within 18 nm of the
  keep-out, and no obstruction stayed;
* the route's report then held 4 spacing violations between the supply and
  the clock nets ``clk`` and ``clknet_0_clk`` on M1 and M2 (near (32.46,
  122.86) and (20.87, 145.81) um), which bank run 23's own route had not
  left, so the test failed on its last expectation.

A detailed route of the same database with no keep-out, stopped in its
second try, counted 2 violations at 30% of its first pass and 4 at 80%,
before the same DRT-1231 stop. The incremental route thus adds the four by
itself; their cause is not known. The top's ECO route of round 3 ended
with one violation, the north-end gap.

6. The top in this build
========================

Top run 37 started from the same empty build folder at ``133227e``'s
files, on bank run 23's views. Its synthesis, placement and tree repeat
top run 35 (the rehang moved ``clkbuf_leaf_101_clk`` 500.3 um to 140.9 um,
and the tree stage put in 7,286 hold buffers). The route setting of
section 4 reached its detailed route, which was still running at this
record's commit; after the tree the build's bank was replaced by bank run
24, whose layout its GDS merge takes. Its detailed route counted 35,124
violations after the first pass, 651 after the tenth and 88 after the
seventeenth; the route's report after pass 15 (129 violations, 64 of them
on M3) holds, among others, M3 spacing violations between nets of the AXI
slave's register file and the supply's via stacks at the north end: 3 nm
gaps to VDD at (115.017, 852.913) um, the place of the finished top's gap,
at (115.017, 853.453) and at (104.217, 844.273) um, and one to VSS at
(109.425, 845.623) um.
The vias kept within the pins thus leave the north-end gaps as they were;
they come from the supply's via stacks there, which the keep-out round
works round but does not change.

The route ended at its limit of 30 passes after 2 h 39 min (42.7 GB at its
peak) with 4 violations, all on M3 at the north end between a signal and
a supply via stack: shorts of ``clknet_2_0_0_aclk`` to VDD at (114.927,
851.833), of ``u_axi_regs/_0583_`` and ``u_axi_regs/_0047_`` to VDD at
x 109.527, and a spacing violation of ``u_defect_irq/_0907_`` to VSS at
(109.425, 852.103) um. The passes counted 35,124, 13,414, 11,895, 3,017
and then fell to 14 by pass 25 and 4 by pass 30.

The whole-layout check on its GDS (merged with bank run 24's layout; 14 min
48 s on four threads):

==========  =====  =====  =======
Rule        M1     M2     M3
==========  =====  =====  =======
S.min       0      0      1
S.1         0      0      0
S.2         0      0      8,170
S.3         0      0      0
S.4-5       0      0      0
==========  =====  =====  =======

M1 is clean, as on the bank. The ``S.min`` marker is the VSS gap above
(15 nm at (109.433, 852.120) um). The 8,170 ``S.2`` markers lie on the
columns of the supply's via stacks in the spine, every 5.4 um from x 76.9
to 141.7 um and from y 52.9 to 874.3 um, and a few beside the banks. Each
is a stack's M3 pad (VIA23 under VIA34, 90 x 34 nm, for example x 109.335
to 109.425 and y 852.643 to 852.677) whose 34 nm side stands 21 nm from a
signal's M3 wire on the next track (x 109.296 to 109.314), against 25 nm
for a tip of 36 nm or less beside a side. The kit's technology LEF gives
the router an end-of-line rule only for edges under 25 nm (``SPACING
0.018 ENDOFLINE 0.025``), so the router holds such a pad side to 18 nm.
The bank's grid has no such gap. Keeping those gaps open needs a change to
the top's grid or to the rules that the router reads, and so a new top
run; neither is made here.

7. The keep-out round on top run 37
===================================

``flow/top_eco_keepout.tcl`` ran on top run 37's final database and route
report, as a flow variant of its own (two rounds at most, eight threads).
The first round made four keep-outs, one for each violation of the route,
routed the four nets again, stopped once on a pin without an access point
(DRT-1231, ``u_lane_front_0/g_entry[0].entry_q[19]$_DFF_P_/SE``, a net it
had not touched) and routed again: 106 violations after the first pass,
2 from the fifth pass to the thirtieth. Three of the four gaps were gone;
at (109.425, 852.103) um another net of the AXI slave,
``u_axi_regs/_0583_``, took the place beside the VSS stack and touched the
keep-out itself. The second round put a keep-out on that gap again and
routed ``u_axi_regs/_0583_`` again (20 violations after its first pass);
it had not ended at this record's commit, so the round's outcome on the
top and its GDS are not recorded. On this evidence the keep-out moves a
single signal off a stack but does not clear a place that the AXI slave's
nets need; the lasting fix lies in the grid at the north end.

8. Not run
==========

* The keep-out round on the finished top (ECO rounds 1 to 3 were not
  built), and the whole-layout check on it.
* Sign-off of the top with either change.
