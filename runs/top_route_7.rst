==========================================================================
Release runs 1 and 2: where the top's detailed route stuck, and the band
==========================================================================

Top route record 6 left release run 1 (``make signoff`` from an empty
build folder at ``d8a4fcf``) in its detailed route. This record holds that
route's end, where its violations lay, the placement change that follows
from it, and release run 2, which resumed release run 1's build at the
commit with that change. Every run used eight threads for the top and six
for the bank, as the flow pins them.

1. The end of release run 1
===========================

The detailed route was stopped in its twelfth pass (pass 11, counting from
0) when the session that ran it ended, 3 h 54 min after it began, so it
wrote no routed database and its top-final, top sign-off and own checks
never ran. The router's own log and its reports after passes 5 and 10
(``5_route_drc.rpt-5.rpt``, ``-10.rpt``) survive:

==========  ==========  ==============================================
Pass        Violations  Note
==========  ==========  ==============================================
0           49,488
1           24,877
2           24,777
3           13,270
4           10,655
5           9,434       report written 2 h 19 min into the route
6           8,627
7           7,815
8           7,194
9           6,713
10          4,684       report written 3 h 38 min into the route
11          4,210       at 60% of the pass, when it was stopped
==========  ==========  ==============================================

2. Where the violations lay
===========================

Counted from the router's reports by 25 um square (lower left corner in
um; the die is 237.9 by 789.5 um):

==============  ===============  ================  ==========================
Square          After pass 5     After pass 10     Beside
==============  ===============  ================  ==========================
(125, 350)      4,703            2,843             north end of lane 1's MA
                                                   macro and of the band
                                                   between the southern macros
(125, 250)      1,676            985               south end of lane 1's macro
(125, 225)      1,045            449               south of lane 1's macro
(75, 350)       322              105               north end of lane 3's macro
(100, 750)      305              93                AXI slave
(125, 750)      243              89                AXI slave
(125, 775)      520              63                AXI slave
all others      620              57
total           9,434            4,684
==============  ===============  ================  ==========================

After pass 10, 4,277 of the 4,684 violations lay in the three squares at
lane 1's macro's ends. By kind: end-of-line keep-out 2,181 (M2 to M5),
shorts 1,023 (M3 436, M2 246, M4 208, M5 107), metal spacing 480,
end-of-line spacing 484, cut spacing 407 (V3 230, V4 149), cut shorts 50.
The kinds span M2 to M5, so the wires over those squares, and not only
the cells' pin access, ran out of room.

The same squares on run 25's databases in the workspace (run 24's
placement, which release run 1 repeats byte for byte), counted by the
cells whose centres lie in them:

====================  =========  ===========  =========  ==================
Square (125, 350)     Cells      Cell area    Use of     Largest groups
                                 (um2)        rows
====================  =========  ===========  =========  ==================
after global          1,124      252.4        0.41       515 scan flops
placement
after sizing          1,222      281.9        0.46       57 ``BUFx16f``
(``3_4``)
after the setup       1,800      436.7        0.72       382 ``BUFx16f``,
repair (``3_place``)                                     101 ``BUFx12f``
after the tree and    2,449      501.3        0.82       514 hold buffers
hold repair
====================  =========  ===========  =========  ==================

Its rows from y = 351 to 358 um were full after the tree. Of the 472
``BUFx12f`` and ``BUFx16f`` in the square after placement, 327 stand on
nets whose driver lies on the far side of lane 1's macro or of the band
beside it: 206 driven from south of y = 270 um, and 121 from the middle
channel's mouth (y 375 to 403 um) towards registers south of y = 260 um,
such as ``u_fanout_3``'s wire buffers. The band between the southern macros had lost
its rows in run 22c, and the macros have none, so every buffer that the
repair put on those wires was legalized to the nearest row: the macro's
and the band's north and south ends. The square (75, 350) at lane 3's
macro's north end is the same on the west side (0.67 after placement).
The AXI slave's squares stood at 0.46 to 0.50 with the register file's
read logic (``NAND2x1``, ``AO32x1``, ``OA211x2``).

3. The change (commit ``f82cf11``)
==================================

* The band between the southern MA macros keeps its rows. A hard
  placement blockage covers it for global placement alone
  (``flow/top_gap_blockage.tcl``, from the hooks before and after global
  placement), so that the netlist's cells are not spread into it, the
  cause of run 21's detours. After global placement the blockage goes,
  and the cells that the placer's last overlap left in the band move
  straight to its nearer end, where detailed placement had put them
  while the band had no rows; the repairs' buffers and the hold buffers
  may then be legalized onto its rows. The first version stopped the
  stage on any such cell, and did so on release run 2's first placement
  (``FLW-0984``: 105 cells, section 4), so the cells are now moved. The
  hook stops if the band's blockage is not found (``FLW-0983``, seen on
  a copy of run 25's placement whose blockage had been removed once).
* Detailed placement keeps a site free on each side of every cell
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), which the tree's and the
  hold repair's legalization use too, for pin access beside the AXI
  slave's register file and in the spine's dense rows. A trial on run
  25's sized placement with two sites a side moved few cells: the square
  (125, 350) read 0.70 after the setup repair (0.72 without), since the
  buffers had nowhere nearer to go.

Global placement is unchanged, so the gain is to be read from the
placement after the repair, the tree and the detailed route.

4. Release run 2
================

Release run 1's clone was brought to ``f82cf11`` and ``make signoff`` was
run again in it at 05:00 UTC on its own build folder. The bank's and the
top's synthesis keys were unchanged, so those stages were taken from
release run 1 (which built them from an empty folder); bank-signoff ran
again and passed as before (``SIGNOFF PASS cfm_bank: 27 passed``, 13
min). The top's floorplan key changed with the rows of the band, so the
top was rebuilt from its floorplan on. Its global placement stopped in
the hook after it: 105 cells stood in the band (``FLW-0984``, the first
version of the check). With ``bd2a9b7``, which moves such cells to the
band's ends, ``make top-final`` was started at 05:46 UTC in the same
clone; the placement and the tree below are from it. Its outcome counts
as release run 1 resumed, not as a run from an empty build.

Placement (``3_place.odb``): 110 cells moved out of the band after global
placement, 18.1 um on average; -2.5 ps setup, TNS -5.4 ps, 40,589 cells
(run 22c's placement, which runs 24 and 25 used: -2.7 ps, TNS -12.6 ps,
40,622). The same squares as in section 2, and the band:

======================  ===============  ===============  ===============
Square or box           Run 25 placed    R2 placed        R2 after tree
======================  ===============  ===============  ===============
(125, 350)              0.72             0.48             0.58
(130, 240) to (155,     0.42             0.23             0.28
260)
(75, 350)               0.67             0.49             0.59
AXI slave (115, 765)    0.46             0.46             0.50
to (135, 785)
band, south half        no rows          0.19             0.20
band, north half        no rows          0.26             0.27
======================  ===============  ===============  ===============

(use of the rows by the cells whose centres lie in the box, not counting
the site of padding on each side; run 25 after the tree: 0.82, 0.53,
0.81 and 0.50.) After placement the band holds 985 ``BUFx16f``, 248 ``BUFx12f`` and
290 scan flops among its 2,603 cells.

.. image:: cfm_top_placed_r2.png
   :width: 150

The picture is release run 2's placement (``3_place.odb``), drawn by
``flow/top_image.tcl`` as the placement density over the macros and pins.
The band between the southern MA macros is the low-density box between the
two lower macro outlines.

Clock tree (``4_cts.odb``, 3,502 s in the hook): the banks' taps end
within 5.4 ps of the spine registers that face them, by the hook's own
measure on placement parasitics at the slow corner (bank 5 +5.4 ps,
bank 2 -5.2 ps; run 25 +9.3 and -8.1 ps). aclk arrives 12.3 ps ahead of
clk after its seven buffers. The hold repair met its 20 ps margin
(``20.001``) with no ``RSZ-0064``. After it, on placement parasitics with
the tree propagated (``flow/report_timing.tcl``, func): setup -8.3 ps
(TNS -35.6 ps, at ``lane0_req_ready`` and the lane fronts' entry clock
gates), hold +16.5 ps, 52,388 cells, 14.9% SLVT. Run 25 read -63.3 ps
(TNS -1,250.2 ps) and +16.4 ps with 53,231 cells.

Global route (``5_1_grt.odb``). The first try stopped after the route:
the flow's placement check after its antenna step found 908 cells inside
the padding (``DPL-0011``, ``DPL-0033``). The hook before global routing
(``flow/top_grt.tcl``) buffers the MA macros' read data and legalizes
those buffers; it ran before the flow sets its padding, so it now sets
the padding first (``9e68a65``, comment ``8d130e1``), and the stage was
run again from the same tree at 07:48 UTC (only its key changed). It
cleared its overflow after 12 extra iterations (run 25: 26, release run
1: 28) in 1,045 s, with 596,752 vias and 1,663,810 um of wire (release
run 1: 650,909 and 1,745,135 um). On the global routes' parasitics
(``flow/top_grt_repair.tcl``): setup -7.2 ps (TNS -40.9 ps), hold
-1.4 ps (TNS -4.9 ps); 2,639 pins over the slew limit, the worst
726 ps at ``u_fanout_1``'s configuration fan-out (run 25: -27.1 ps,
TNS -349.5 ps, hold +5.8 ps, 2,814 pins up to 1.72 ns). Per layer the
usage was 15.1% (M2), 35.6% (M3), 12.8% (M4), 25.1% (M5), 12.5% (M6) and
21.7% (M7).

Detailed route (``5_route.odb``), started at 08:11 UTC: no violation
left after its last pass, in 1 h 52 min at 39.8 GB peak (8 threads). The
violations after each of the twenty passes (0 to 19):

    32,614  10,767  9,548  1,736  670  300  183  123  62  48
    24  18  4  3  3  3  1  1  1  0

Release run 1 stood at 49,488, 24,877, 24,777, 13,270 and 10,655 after
its first five passes, and run 19 (363 left after 12 passes) at 38,896,
12,455, 10,887, 3,317 and 2,077. After pass 10 the 24 left lay at the
scheduler beside the middle channel (x 100 to 150, y 475 to 500 um; 18)
and at the AXI slave (6). The route has 1,545,028 um of wire (M2
170,757, M3 595,220, M4 170,274, M5 324,721, M6 96,214, M7 187,840) and
757,195 vias; the antenna check after it found no violation (the kit's
LEF has no antenna rules, as noted in the configuration). It
reached zero in the last pass that the configuration allows (20), so the
limit left no margin.

Finishing: fill cells, fill, the final report (10 min 45 s, with the
top's own extraction) and the GDS merge with the bank's layout ended
``make top-final`` at 10:15 UTC. The flow's own analysis in the final
report, with the analysis's default supply sources (not sign-off's bump
model), gave 96.1 mW and a static drop of 1.83% on VDD and 1.70% on
VSS; sign-off's power and IR items judge the top on the bumps.

.. image:: cfm_top_routed_r2.png
   :width: 150

The picture is release run 2's final database (``6_final.odb``), drawn
by ``flow/top_routed_image.tcl`` (the wires by layer over the macro and
bank outlines).

5. Sign-off of release run 2
============================

``make signoff`` was run once more in the clone at 10:15 UTC, so that its
steps after the top's build (bank-signoff again, top-build with nothing
left to do, top-signoff in both modes and the own checks) run in one
invocation on these databases. bank-signoff passed again (``SIGNOFF PASS
cfm_bank: 27 passed``), top-build had nothing to do, and ``signoff run
signoff/cfm_top.toml -j 6`` started at 10:31 UTC. By 11:28 UTC it had
reported these groups (tool lines, reasons from the pending rows left
out)::

    PASS  rebuilt, design, size, structure, equiv, crossings, bench,
          placement, coverage, gatesim, rtl, mutants, grid, macros, corners
    N/A   frozen, lock (no locked limits outside the workspace), antenna
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row cfm_top:lvs: remove the row
    FAIL  power        4 of 5 items passed
            fail pending/*: nothing fails under the pending row cfm_top:power: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row cfm_top:ir: remove the row
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row cfm_top:parasitics: remove the row
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 2569 pins over; worst u_fanout_1/_1053_/Y 0.7373 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_fanout_1/_1053_/Y 46.67 fF (at most 46.08)
            fail slew/func/TT: 266 pins over; worst input389/A 0.5613 ns (at most 0.32)
            fail slew/func/FF: 230 pins over; worst input389/A 0.5423 ns (at most 0.32)
            (the same in shift mode, and 1 capacitance pin at TT and FF)
    OPEN  slack        35 of 45 items passed
            fail setup/func/SS: -0.091846 ns (at least 0), u_indirect/rsp_seq[0]$_SDFFE_PN0P_/QN to
                 u_axi_regs/u_data_gate/u_icg_1/ENA; 365 of 25048 endpoints miss, by 9.326 ns in all
            fail output_setup/func/SS: -0.018426 ns (at least 0), u_crossbar/lane_data_n_q[232]$_DFFE_PP_/QN
                 to lane1_rsp_data[104]; 2 of 569 endpoints miss
            fail hold/func/SS: -0.012948 ns (at least 0), lane0_req_data[66] to u_lane_front_0/e0_lm[10]$_DFFE_PP_/D;
                 4 of 25042 endpoints miss
            fail hold/func/FF: -0.014533 ns (at least 0), s_axi_wdata[11] to u_axi_regs/w_data_q[11]$_DFFE_PP_/D;
                 25 of 25042 endpoints miss, by 0.1033 ns in all
            (the same in shift mode, and hold at TT)

The checks of layout-versus-schematic (no shorts, against run 19's 32),
power, static drop and parasitics now pass on the routed top, so their
pending rows went: each of them failed only because its row no longer
had anything to excuse. Setup at sign-off is -91.8 ps over 365 endpoints
(run 19: -1,654.7 ps over 695) and hold -14.5 ps at FF over 25 (run 19:
-62.6 ps). The slew misses are the long nets that the flow's repair did
not buffer after global routing (2,639 pins seen there; the worst on
``u_fanout_1``'s configuration fan-out), and the worst at TT and FF are the
input buffers of ports (``input389``, ``input232``). By 11:43 UTC ``exceptions``, ``constrained`` and
``sdc`` had passed as well, and ``clocks`` passed 16 of its 17 items,
the 17th being its pending row, which no longer excused anything
(``nothing fails under the pending row cfm_top:clocks: remove the row``),
so that row went too: the port registers' clock arrivals, which missed
on run 19 by up to 69.3 ps, are within sign-off's limit. At 11:50
and 11:51 UTC ``routing`` (6 of 7) and ``drc`` (3 of 4) ended the same
way, each failing only on its pending row, which no longer excused
anything; both rows went, so the GDS of the routed top has no DRC
marker and no routing miss at sign-off (run 19: 44 markers, 363 router
violations). The run ended::

    SIGNOFF FAIL cfm_top (not signed off): 20 passed; failed: routing, power, ir, drc, lvs,
    parasitics, clocks; open: slack, electrical, record; not applicable: lock, frozen, antenna,
    faults

Every "failed" group there failed only on a pending row that is now
removed, so on these databases the misses left are setup and hold
(``slack``), slew and capacitance (``electrical``) and the top's figures
not yet in the record (``record``), each with its pending row. The own
checks that ``make signoff`` then ran (summary lines as written)::

    flat-timing-func-slow   FAIL  func/slow setup WNS -91.8 TNS -9408.6, hold WNS -23.5 TNS -56.3, 0 drivers not annotated
    flat-timing-func-fast   FAIL  func/fast setup WNS 128.4 TNS 0.0, hold WNS -14.5 TNS -79.7, 0 drivers not annotated
    flat-timing-shift-slow  FAIL  shift/slow setup WNS -91.8 TNS -5290.3, hold WNS 30.2 TNS 0.0, 0 drivers not annotated
    flat-timing-shift-fast  PASS  shift/fast setup WNS 150.0 TNS 0.0, hold WNS 10.4 TNS 0.0, 0 drivers not annotated
    boundary-skew-slow      FAIL  func/slow worst skew -24.0 ps over 8 banks (at most 8.0)
    boundary-skew-fast      FAIL  func/fast worst skew +15.9 ps over 8 banks (at most 8.0)
    slvt-share              PASS  SLVT 28646 of 192132 cells, 14.9% (at most 28.0%)
    channel-widths          PASS  widest plain channel 12.000 um of 18 (at most 12.0 um)
    bank-utilization        PASS  utilization 52.00% (52.0% +/- 0.66)
    bank-latency            PASS  latency 11 to 12 cycles in 8 banks, spread 0
    fourstate               PASS  tb/cfm_fourstate_tb.sv:195: $finish called at 59073305 (1ps)
    scan-flush-bank         PASS  SCAN FLUSH PASS bank: 4 chains, netlist build/cfm_bank/results/asap7/cfm_bank/base/6_final.v
    scan-flush-top          PASS  SCAN FLUSH PASS top: 9 chains, netlist build/cfm_top/results/asap7/cfm_top/base/6_final.v

The invocation (from 10:15 UTC) ended at 12:13 UTC with make's
``Error 1`` on the summary's failing lines, as it should while setup,
hold, slew and boundary skew miss.

Flat timing of both levels agrees with the top's sign-off on setup
(-91.8 ps) and reads hold at SS 10.6 ps worse than the top's sign-off
alone (-23.5 ps against -12.9 ps); which paths make the difference was
not read. The boundary skew on the routed top
is -24.0 ps at SS and +15.9 ps at FF (own limit 8 ps; run 19 -91.7 ps):
the tree hook's 5.4 ps on placement parasitics did not hold through
routing. The scan flush shifted through all four chains of the
routed bank and all nine of the routed top (the bank's chains threaded
through the top's scan ports) and passed at both levels.

6. Next fixes
=============

* Sign-off of release run 2's top (section 5), then ECO rounds on the
  routed database (``make top-eco``) for what it finds: the 2,639 slew
  pins seen on the global routes, setup at the lane fronts' entry clock
  gates, and hold as sign-off reads it.
* The detailed route reached zero only in the last of its 20 passes; the
  limit is to be raised, so that a route with a few more violations
  left still ends clean.
* ``make signoff`` from an empty build folder at the current commit:
  bank about 50 minutes with its sign-off, the top to GDS about 4 h on
  this run's stage times, then the top's sign-off and the own
  checks.
