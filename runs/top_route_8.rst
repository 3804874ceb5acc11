==========================================================================
Release run 3, the first ECO round on the routed top, and boundary skew
==========================================================================

Top route record 7 ended with release run 2 (a resumed build) signed off
as far as setup, hold and slew. This record holds release run 3, which
ran ``make signoff`` from an empty build folder in a fresh clone at
``86906c7``; the first ECO round on release run 2's routed top; and why
the own boundary-skew limit cannot be met at both corners by a delay at
a bank's clock pin alone. Every flow run used eight threads for the top
and six for the bank, as the flow pins them, except the ECO round, which
ran by hand at six threads beside release run 3.

1. Release run 3
================

A fresh clone of the repository at ``86906c7``, with ``build/`` linked to
an empty folder, ran ``make signoff`` from 12:49:19 UTC. At that commit
the bank's sign-off and the checks of the RTL and of the bank run beside
the top's build, and the checks of the top's databases beside its
sign-off; the top's detailed route may take 30 passes. Times are the
logs' (UTC); the stage times are the flow's own ``Elapsed time`` lines.

==================================  ========  ==========  ===================================
Step                                Ended     Took        Outcome
==================================  ========  ==========  ===================================
Bank, synthesis to GDS and views    13:21:02  32 min      PASS (bank-build)
Bank sign-off, beside the top       13:37:53  17 min      ``SIGNOFF PASS cfm_bank: 27 passed``
Bank utilization, bank scan flush,  13:41:28  4 min       52.00%; all 4 bank chains flush;
four-state run                                            four-state PASS
Top synthesis                       13:23:23  2 min       ``1_synth.odb`` as release run 2's
Top floorplan and grid              13:28:13  5 min       ``2_floorplan.odb`` as release run
                                                          2's
Top placement                       13:55:57  28 min      ``3_place.odb`` as release run 2's
Top clock tree                      14:53:17  57 min      ``4_cts.odb`` as release run 2's
Top global route                    15:08:59  16 min      ``5_1_grt.odb`` as release run 2's;
                                                          setup -7.2 ps, hold -1.4 ps
Top detailed route                  16:40:36  1 h 32 min  0 violations after pass 19, with
                                                          release run 2's count at every pass
                                                          (32,614 after pass 0)
Top fill, final report, GDS         16:50:04  9 min       PASS (top-build)
SLVT share, channel widths, top     16:54:39  5 min       14.9%; 12.000 um; all 9 top
scan flush, beside its sign-off                           chains flush
Top sign-off                        17:49:39  59 min      ``SIGNOFF OPEN``, below
Flat timing, boundary skew, bank    17:57:56  8 min       as release run 2's, below
latency
Whole ``make signoff``              17:57:56  5 h 9 min   make's ``Error 1`` on the summary
==================================  ========  ==========  ===================================

"As release run 2's" means that the database's SHA-1 equals that of
release run 2's database of the same stage (so do ``5_route.odb``,
``6_final.odb`` and ``6_final.v``), which was built by the same
flow in release run 1's folder (top route record 7). The bank's 92
sign-off figures in ``report.json`` equal release run 2's, but for the
bench's run time; its GDS and database differ in bytes from release run
1's. The bank's detailed route took 19 min here against 14 min in
release run 1, since the ECO round of section 2 ran beside it.

The top's sign-off ended::

    OPEN  electrical   1 of 13 items passed, 1664 s
            fail slew/func/SS: 2569 pins over; worst u_fanout_1/_1053_/Y 0.7373 ns (at most 0.32), u_fanout_1/_1038_/Y 0.7218 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_fanout_1/_1053_/Y 46.67 fF (at most 46.08)
            fail slew/func/TT: 266 pins over; worst input389/A 0.5613 ns (at most 0.32), input232/A 0.5468 ns (at most 0.32)
    OPEN  slack        35 of 45 items passed, 1665 s
            fail setup/func/SS: -0.091846 ns (at least 0), u_indirect/rsp_seq[0]$_SDFFE_PN0P_/QN to u_axi_regs/u_data_gate/u_icg_1/ENA; 365 of 25048 endpoints miss, by 9.326 ns in all
            fail hold/func/FF: -0.014533 ns (at least 0), s_axi_wdata[11] to u_axi_regs/w_data_q[11]$_DFFE_PP_/D; 25 of 25042 endpoints miss, by 0.1033 ns in all
    PASS  routing      6 of 6 items passed, 3494 s
    PASS  drc          3 of 3 items passed, 3573 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN cfm_top (not signed off): 27 passed; open: slack, electrical, record; not applicable: lock, frozen, antenna, faults

(a few of the failing items shown; pending rows' text left out). Every
miss is on a pending row, so the verdict is ``SIGNOFF OPEN``, not
``SIGNOFF PASS``, and the summary counts it as a failure. Its figures
(setup -91.8 ps, hold -14.5 ps, 2,569 slew pins, ``power_mw=231.09``,
``wire_length_um=1.545e+06``) are release run 2's, as its databases
are. ``lock`` reads N/A in a clone outside the work folder, where the
locked limits are not found; in the work folder it passes (2 of 2).
The own checks' summary (the last lines of the invocation)::

    flat-timing-func-slow   FAIL  func/slow setup WNS -91.8 TNS -9408.6, hold WNS -23.5 TNS -56.3, 0 drivers not annotated
    flat-timing-func-fast   FAIL  func/fast setup WNS 128.4 TNS 0.0, hold WNS -14.5 TNS -79.7, 0 drivers not annotated
    flat-timing-shift-slow  FAIL  shift/slow setup WNS -91.8 TNS -5290.3, hold WNS 30.2 TNS 0.0, 0 drivers not annotated
    flat-timing-shift-fast  PASS  shift/fast setup WNS 150.0 TNS 0.0, hold WNS 10.4 TNS 0.0, 0 drivers not annotated
    boundary-skew-slow      FAIL  func/slow worst skew -24.0 ps over 8 banks (at most 8.0)
    boundary-skew-fast      FAIL  func/fast worst skew +15.9 ps over 8 banks (at most 8.0)
    bank-latency            PASS  latency 11 to 12 cycles in 8 banks, spread 0

with bank-build, bank-signoff, bank-utilization, scan-flush-bank,
fourstate, top-build, slvt-share, channel-widths and scan-flush-top
passing and top-signoff failing as above. So ``make signoff`` rebuilds
both levels from an empty build folder and a fresh checkout to GDS,
signs them off and runs the own checks in 5 h 9 min, and its outcome at
``86906c7`` is that of release run 2: the bank signed off, the top open
on setup, hold, slew and its record, and the flat timing and the
boundary skew failing.

2. ECO round 1 on release run 2's routed top
============================================

``flow/eco.tcl`` was run by hand on a copy of release run 2's
``6_final.odb`` (flow variant ``eco``), from 13:17 UTC, in a version
that locked the cells that the repair neither adds nor resizes while the
new ones were legalized, so that they keep their wires, and saved the
database after the repair before the detailed route. The committed
script (``a55f2e5``) differs from it in two points: it puts each cell's
master into the key that decides which nets lose their wires, so that a
resized cell's nets are routed again, and it reads the flow's own
extraction in place of sign-off's. The run read sign-off's parasitics of
release run 2 (``parasitics/SS.spef`` for the slow corner and
``FF.spef`` for the fast one). Those two files are the same file, and
they differ from the flow's own ``6_final.spef`` in four bytes of the
header (the date and the hierarchy divider), so the flow's own
extraction gives the ECO the same wires as sign-off. The round's own lines:

==============================  ===============  ==========================
Step                            Took             Outcome
==============================  ===============  ==========================
Before the repair               --               setup -91.8 ps (TNS
                                                 -9,358.9 ps), hold
                                                 -14.5 ps, as sign-off
``repair_design``               19 s             587 slew violations; 201
                                                 cells resized, 543
                                                 buffers on 478 nets
``repair_timing -setup``        438 s            355 endpoints; 234 cells
                                                 resized (190 of them by
                                                 threshold voltage), 7
                                                 buffers, 16 clones; WNS
                                                 +0.3 ps
``repair_timing -hold``         52 s             1,030 endpoints under the
                                                 20 ps margin; 491 hold
                                                 buffers; WNS +20.0 ps
``detailed_placement``          --               2,424 cells moved, 0.5 um
                                                 on average, 85.7 um at
                                                 most; 52,491 cells locked
Nets without their wires        --               3,623
==============================  ===============  ==========================

The repair's own figures after each step read the extracted wires for
every net that it did not touch, and no wire for the ones it made
(``EST-0027``), so they are optimistic for the new nets. Estimated on
global routes for every net after the repair, setup read -2.7 ps and hold
-58.9 ps; that estimate replaces the extraction of the whole top, so it
judges the global-route model as much as the ECO.

The detailed route did not stay incremental: its pass 0 ended with
20,761 violations across M1 to M7 after 28 min (shorts 8,544,
end-of-line keep-out 5,193, recheck 2,258, cut spacing 2,048, metal
spacing 1,613, end of line 1,104, corner spacing 1), about as long as
the full route's pass 0 (28 min 48 s for 32,614 on release run 2), so
the router's first pass rerouted the nets that kept their wires too. It
then converged faster than the full route did:

====  ===========  ===========================
Pass  ECO round 1  Release run 2 (full route)
====  ===========  ===========================
0     20,761       32,614
1     3,349        10,767
2     2,321        9,548
3     822          1,736
4     456          670
5     277          300
6     124          183
7     99           123
8     83           62
9     68           48
10    46           24
11    43           18
12    32           4
13    18           3
14    18           3
15    18           3
16    2            1
17    10           1
18    2            1
19    2            0
====  ===========  ===========================

It ended at 15:04 UTC after the 20 passes that the build's limit then
allowed (1 h 32 min, 38 to 40 GB of memory, as the full route), with 2
shorts on M6 where the net ``bank_defect_data[37]`` meets bank 3's
obstruction at (82.93, 448.00) and (82.93, 455.36); 1,556,363 um of wire
and 787,578 vias (release run 2: 1,545,028 um, 757,195). Fill, the
flow's final report and the GDS followed by 15:13 UTC; that report gives
96.7 mW and 1.95% static drop on the flow's default sources (release run
2: 96.1 mW, 1.83%). Its memory kept the round from running beside
another detailed route of the top: it was started only when release
run 3's bank had been routed, and finished before release run 3's top
reached its own detailed route.

The ECO's database was signed off at 16:45 UTC in a scratch clone at
``9eb0960``, whose configuration was pointed at the ECO's layout (files
``odb`` and ``gds`` of the flow variant ``eco``; not committed), with
``--only`` on the layout's groups, beside release run 3's own sign-off,
with a guard that stopped it if memory ran short. Its lines (pending
rows' text left out)::

    OPEN  electrical   7 of 13 items passed, 1257 s
            fail slew/func/SS: 310 pins over; worst input389/A 0.4992 ns (at most 0.32), hold44211/A 0.4938 ns (at most 0.32)
            fail slew/func/TT: 129 pins over; worst wire25595/A 0.4462 ns (at most 0.32), hold44211/A 0.4153 ns (at most 0.32)
            fail slew/func/FF: 127 pins over; worst wire25595/A 0.4467 ns (at most 0.32), u_scheduler/_15049_/SE 0.4088 ns (at most 0.32)
    OPEN  slack        41 of 45 items passed, 1258 s
            fail setup/func/SS: -0.23791 ns (at least 0), u_lane_front_1/control_copy_q$_SDFF_PN0_/QN to u_scheduler/bank_busy[133]$_SDFF_PN0_/D; 557 of 25048 endpoints miss, by 26.41 ns in all
            fail hold/func/FF: -0.002836 ns (at least 0), u_crossbar/lane_data_n_q[156]$_DFFE_PP_/QN to u_crossbar/lane_data_n_q[157]$_DFFE_PP_/SI; 3 of 25042 endpoints miss, by 0.005627 ns in all

(the shift mode's lines are the same), and ``placement``, ``grid``,
``parasitics``, ``corners``, ``power``, ``constrained``, ``exceptions``,
``clocks`` and ``sdc`` pass. Against release run 2's sign-off:

=======================  ======================  ======================
Figure                   Release run 2           ECO round 1
=======================  ======================  ======================
Setup, func SS           -91.8 ps, 365           -237.9 ps, 557
                         endpoints, 9.33 ns      endpoints, 26.41 ns
Output setup, SS         -18.4 ps                passes
Hold, FF                 -14.5 ps, 25 endpoints  -2.8 ps, 3 endpoints
Hold, SS and TT          -12.9 and -9.7 ps       pass
Slew pins, SS / TT / FF  2,569 / 266 / 230       310 / 129 / 127
Capacitance pins         1                       0
=======================  ======================  ======================

So the round repaired hold, most of the slew and the capacitance pin,
and lost setup. The worst paths now start at lane front 1's
``control_copy_q`` and pass two buffers that the setup repair inserted
(``rebuffer34049``, ``rebuffer34043``) and a ``NAND2x1`` whose output
reads 273 ps of slew on the routed wires. The repair timed every net
that it made without parasitics (``EST-0027``: wire load models, of
which the kit's Liberty has none), so its +0.3 ps counted the new nets
as having no wire; and the route's pass 0 rerouted the other nets as
well. ``lvs``, ``ir`` and ``macros`` passed as well; ``routing`` and
``drc`` were stopped unfinished at 17:44 UTC by the guard that ended the
study when less than 4 GB of memory was left beside release run 3's
sign-off, so the router's own 2 shorts stand as the round's routing
figure.
Sign-off keeps reading the top before the ECO, and ``make signoff``
does not run the round.

3. Boundary skew at both corners
================================

The own check (``make own-boundary-skew``) takes, for each bank, the mean
clock arrival at the bank's port registers less that at the spine
registers facing them, on release run 2's routed top (own limit 8 ps):

========  ==========  ==========  ====================
Bank      SS (ps)     FF (ps)     FF less SS (ps)
========  ==========  ==========  ====================
0         -18.9       +3.1        22.0
1         -23.3       -1.8        21.5
2         -22.7       -10.7       12.0
3         -24.0       -12.2       11.8
4         -21.2       -9.8        11.4
5         -14.0       -4.7        9.3
6         -21.5       -2.4        19.1
7         -3.1        +15.9       19.0
========  ==========  ==========  ====================

The spine registers' mean arrival scales by 1.60 from FF to SS (536.1 ps
against 335.1 ps at bank 0), the bank registers' by 1.53 (517.2 ps
against 338.2 ps). Sign-off's bank report gives the bank's own tree as
192.1 ps at SS and 111.4 ps at FF (1.72), so the top's part of a bank's
path, from the clock port to the bank's clock pin, scales by about 1.43:
the repeated taps are mostly wire, whose delay changes less between the
corners than the cells' delay does. A delay of cells put at a bank's
clock pin moves its SS offset by about 1.6 times as much as its FF
offset. At bank 0 the SS offset must rise by 10.9 ps to reach -8 ps,
which takes 6.8 ps at FF, while the FF offset has only 4.9 ps left below
+8 ps; at bank 7 the FF offset must fall by 7.9 ps, which takes the SS
offset down by 12.6 ps, while it has only 4.9 ps left above -8 ps. For
banks 1 to 6 a delay exists that puts both offsets within 8 ps (at bank
1 only between 9.6 and 9.8 ps at FF). So the limit needs taps whose
delay scales between the corners as the spine's does (more of it in
cells, less in wire), not only another tap delay. This is reasoning on
the check's figures; no such tree was built.
Sign-off's own port-skew check (``clocks``) passes on the same layout.

4. Next fixes
=============

* The ECO's repair must see wire on the nets that it makes: estimate
  every net on its placement first and read the extraction over it, so
  that the nets that the repair changes are estimated again while the
  others keep their extracted wires; and repair setup with margin, since
  the route moves the other nets too. To be judged on the repair's own
  figures against those after the route.
* Sign-off on the ECO's database as the top's layout: ``make signoff``
  to run ``make top-eco`` after ``top-final`` and sign off its result,
  once one run of the committed ECO script has been signed off in full.
  The round costs about as much as the top's own detailed route (1 h
  32 min, 38 to 40 GB), which makes ``make signoff`` from an empty build
  longer than a working session; a schedule of the router's passes that
  rips up only the nets that the ECO changed (``drt::step_dr`` after
  ``detailed_route -single_step_dr``) is to be tried on the routed bank
  first, where a route holds about 10 GB.
* The 2 shorts at bank 3's edge: the committed limit of 30 passes gives
  the router ten more; else the net's wire is destroyed and routed again.
* Boundary skew: taps whose delay scales between the corners as the
  spine's does (section 3).
* The top's figures into ``runs/signoff.csv`` once setup and hold pass.
