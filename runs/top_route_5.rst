=======================================================================
Top runs 23 and 24: resistance-aware global routing and the bank taps
=======================================================================

Top route record 4 ended with the third try of run 22 at -1,516.0 ps on
its global routes, its worst nets running hundreds of micrometres of
detours on M2 and M3. This record holds the trials made on that try's
clock tree database, top run 23 (the MA macros 12 um from the bank
columns, with two clock trees), and top run 24 (the third try's
placement, a new clock tree hook and resistance-aware global routing).
Every run used eight threads; the trials used four, in sessions of their
own on a copy of the database.

1. Trials on the third try's clock tree
=======================================

Each trial read the third try's ``4_cts.odb``, timed it in ``func`` mode
on placement parasitics (-11.3 ps, TNS -71.4 ps), added the MA read
buffers of ``flow/top_grt.tcl``, and ran ``global_route`` with 50 extra
iterations, as the flow does, then timed it on the global routes'
parasitics.

========================================  =============  ==============================  ==========================
Trial                                     Placement      Tracks over at the 5th, 10th    After the iterations
                                          estimate       and 15th iteration
========================================  =============  ==============================  ==========================
The flow as it was (record 4)             -11.3 ps       578, 206, 107                   -1,495.6 ps, TNS -548,841
``repair_design -max_wire_length 100``    -64.5 ps       19,930, 17,382, stopped         stopped at the 12th
before routing                            (TNS -2,904)
Both of the above with                    -64.5 ps       as above, 17,382 at the 10th    stopped at the 12th
``-resistance_aware``
``global_route -resistance_aware``        -11.3 ps       478, 195, 111                   **-28.3 ps**, TNS -306.8
========================================  =============  ==============================  ==========================

Buffering by wire length put 5,364 buffers on 4,948 nets (4,869 of them
over 100 um). Its buffers, placed on straight segments over the banks and
then legalized into the spine, drew the wires into the spine's middle:
nearly all of the overflow was on the vertical tracks at y 320 to 400 um.
It was stopped at the twelfth iteration.

The resistance-aware router cleared its overflow after 28 extra
iterations (51.5 minutes on four threads beside other runs) and read
-28.3 ps on the same routes that had cost 1.5 ns: it takes the critical
nets up to M5 to M7 (12 to 19 ohm/um against 36 to 46 on M2 and M3), so
that a detour costs little there. Its worst endpoints were lane 2's copy
registers (-28.3 ps) and row 0's request registers (-18.5 ps). Hold on
the same routes read -37.7 ps. The flow sets ``ENABLE_RESISTANCE_AWARE``
from top run 23 on, and the repair after global routing routes its
changed nets the same way.

2. Top run 23: MA macros 12 um from the banks
=============================================

The worst path of the third try ran from a row 2 fan-out register to
``u_bank_4/req1_data[12]``. The southern MA macro of lane 1 stood 3 um
from bank 4 and in front of 517 of its 615 signal pins (M1 to M4 are
blocked over a macro), and the path's two nets had 550 and 600 um of
global route guides, most on M2 and M3, for 125 and 80 um of distance
(1,023 ps of wire into the pin, 3,070 ps of slew). An 84 um macro cannot
stand beside a bank clear of the pins, which take 46 to 140 um of its
186 um edge, without covering a channel's mouth, so run 23 moved the
macros 12 um from the bank columns, leaving 8 um of rows for the row
registers level with their pins.

Placement (``flow/report_timing.tcl``)::

    Timing: 3_place.odb with cfm_top_func.sdc
    worst slack max -7.3
    tns max -18.2
    worst slack min -9.6
    Cells: 40299 standard cells without taps, 8221.1 um2, SLVT 18.9%

    Timing: 3_place.odb with cfm_top_shift.sdc
    worst slack max -2.1
    tns max -4.6

The clock tree hook first moved each bank up the levels predicted from
the skipped time, then one level at a time while it stayed late. Tied to
trunk nets directly, the banks' pins and their wires loaded those nets
with up to 65 fF, and every register below them came 80 to 120 ps later
at the fast corner. The hold repair then found 9,035 endpoints short,
the worst -150.2 ps at a scan hop in the crossbar
(``u_crossbar/g_lane[2].sel_copy_q[47]/SI``), looped on one such hop for
most of its 1,577 s and stopped 57.5 ps short after 2,836 buffers
(``RSZ-0064``). After the tree::

    Timing: 4_cts_run23.odb with cfm_top_func.sdc
    worst slack max -41.6
    tns max -445.1
    worst slack min -58.1
    tns min -1364.0
    Cells: 54242 standard cells without taps, 9484.5 um2, SLVT 14.5%

Its global route, resistance-aware, did not converge: 2,989, 2,607,
2,563 and 2,632 tracks over at the 5th, 10th, 15th and 20th iterations,
about 2,200 of them on the horizontal tracks over lane 1's southern
macro (x 132 to 144 um, y 264 to 348 um). The nets between the row
registers, now beside bank 4, and the spine's middle cross that macro on
M6 alone. It was stopped at the 24th iteration.

A second tree on run 23's placement hung each moved bank from its new net
through a buffer of its own beside that net's driver, and chose each
bank's level by measuring every level in turn. The hold repair then
started from 9,106 endpoints and -123.5 ps, and stopped 54.9 ps short
after 1,680 buffers in 843 s, again on the crossbar's scan hop::

    Timing: 4_cts.odb with cfm_top_func.sdc (run 23, second tree)
    worst slack max -23.6
    tns max -43.9
    worst slack min -54.9
    tns min -1032.0

Banks 0 and 1 were left 110 and 126 ps early: a delay buffer at the pin,
behind the tap's long wire, split the wire and made them no later. Banks
6 and 7 were left 45 and 80 ps late, since no level above them is
nearer in time. Its global route was not run, since the placement's
route had stalled.

The 12 um gap was dropped, and the macros stand 3 um from the banks again
(specification, section 8.3). The detours at bank 4's pins are left to
the resistance-aware router, which put them on the upper layers in the
trial of section 1.

3. Top run 24
=============

Run 24 starts from the third try of run 22's placement: its floorplan and
placement files are those of that try (no rows between the southern MA
macros, 3 um from the banks), and their content keys are the same, so the
placed database was taken over rather than built again (-2.7 ps, record
4). What is new is the clock tree hook and the global route.

The tree hook now

* tries each bank at every level of the tree above its clock pin, through
  a buffer of its own beside that level's driver, measures each place, and
  keeps the best, counting lateness double and earliness a quarter;
* puts its delay buffers for an early bank in front of that tap;
* puts buffers in front of each scan input's first flop, and of every
  scan hop more than 30 ps short of the hold margin at the fast corner,
  before the repair.

Its lines::

    Clock: u_bank_0 registers +123.5 ps from their spine registers at the slow corner, -73.1 at 8 levels up
    Clock: u_bank_1 registers +134.2 ps ... -92.9 at 8 levels up
    Clock: u_bank_2 registers +129.1 ps ... -5.5 at 4 levels up
    Clock: u_bank_3 registers +114.8 ps ... -3.1 at 4 levels up
    Clock: u_bank_4 registers +108.8 ps ... +0.7 at 3 levels up
    Clock: u_bank_5 registers +120.9 ps ... -46.2 at 4 levels up
    Clock: u_bank_6 registers +125.9 ps ... +71.9 at 4 levels up
    Clock: u_bank_7 registers +120.2 ps ... +76.4 at 4 levels up
    Clock: u_bank_0 registers -77.4 ps from their spine registers, +6.6 after 5 buffers
    Clock: u_bank_1 registers -97.3 ps from their spine registers, +3.4 after 6 buffers
    Clock: u_bank_5 registers -46.6 ps from their spine registers, +3.9 after 3 buffers
    Clock: 7 buffers in front of aclk, which arrives -10.0 ps ahead of clk
    Hold: scan_in[8] to u_axi_regs/aw_addr_q[0]$_DFFE_PP_/SI -69.6 ps at the fast corner, 10 buffers in front
    Hold: 1030 buffers in front of 199 scan inputs of flops more than 30 ps short

Banks 6 and 7 stay 72 and 76 ps late: every level above them is as late
or later, since the trunk reaches the south end last. The hold repair
started from 8,372 endpoints and -74.1 ps (the third try: 8,197 and
-99.6 ps, run 23: 9,035 and -150.2 ps), and stopped 5.5 ps short at
``core_reset_aclk`` after 10,163 buffers in 1,977 s (``RSZ-0064``). The
setup repair started from -372.6 ps at the scheduler's clock gate enables,
as on the third try (-377.4 ps). After the tree::

    Timing: 4_cts_run24.odb with cfm_top_func.sdc
    worst slack max -60.6
    tns max -1313.9
    worst slack min -5.5
    tns min -5.5
    Cells: 53575 standard cells without taps, 9541.1 um2, SLVT 14.8%

    Timing: 4_cts_run24.odb with cfm_top_shift.sdc
    worst slack max -60.6
    tns max -1294.9
    worst slack min -5.5

The worst setup endpoints are the defect event registers on the aclk side
(``u_defect_irq/defect_first[106..109]``, -59 to -61 ps) and the
scheduler's clock gate enables (-32 to -42 ps).

The global route, resistance-aware, had 479, 208 and 111 tracks over at
the 5th, 10th and 15th iterations, and none after the 28th (46.8
minutes). Its final report::

    M2   2171830   322421   14.85%   0 / 0 / 0
    M3   2914957  1018944   34.96%   0 / 0 / 0
    M4   2025564   291234   14.38%   0 / 0 / 0
    M5   2233656   602891   26.99%   0 / 0 / 0
    M6   1339551   183921   13.73%   0 / 0 / 0
    M7   1529996   366993   23.99%   0 / 0 / 0
    Total wirelength: 1745135 um

Timed by the stage on the global routes' parasitics, before the hook's
repair::

    worst slack max -28.2
    tns max -690.4

against -1,988.1 ps (TNS -1,210,537 ps) on run 21 and -1,495.6 ps on the
third try of run 22.

The hook's repair of the design rules on those routes then stopped the
stage 19,000 nets into its 56,259 (91 buffers on 58 nets so far)::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 121 GRT-0232

``repair_design`` legalizes its buffers and routes their nets again as it
goes, and that incremental route, unlike the first, allows no overflow on
a route whose iterations had just cleared it. The stage wrote no database
(76 minutes). The hook now writes the global route before the repair
(``5_1_grt_unrepaired.odb``), allows overflow during the repair, and
counts it after the repair's last incremental route, where any overflow
still stops the stage; the stage was run again.

The second run of the stage gave the same global route to the last digit
(28 extra iterations, -28.2 ps, TNS -690.4 ps). Its repair then ran to
its end in 2,002 s::

    [INFO RSZ-0034] Found 431 slew violations.
    [INFO RSZ-0039] Resized 131 instances.
    [INFO RSZ-0038] Inserted 423 buffers in 347 nets.

The hook's last incremental route, after the legalization (64.5 um of
displacement at most), ran for 65 minutes and stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow allowed during the repair was not allowed in that call, so
the hook's own count never ran and the router wrote no congestion report:
how many tracks were left over is not known. The stage wrote no
``5_1_grt.odb``; the global route before the repair is kept as
``5_1_grt_unrepaired.odb`` (2 h 23 min for the stage).

4. Next fixes
=============

* The repair after global routing: the last incremental route must run
  with overflow allowed and its overflow counted and shown (the congestion
  report and the picture), or the repair's 423 buffers go in on placement
  parasitics with the resistance-aware layer estimate before the global
  route, so that no incremental route is needed after it.
* Detailed routing of run 24's global route, then ``top-final`` and
  ``signoff`` in both modes; the top's power and IR drop are measured
  there for the first time.
* Banks 6 and 7: no level of the tree above them is earlier, so the
  spine registers that face them need the later clock instead, through a
  delay on the leaf nets that drive only those registers.
* Hold: the repair after the tree needed 10,163 buffers for a margin of
  20 ps, most for endpoints within the margin; the margin is to be set
  from the difference between the flow's hold and sign-off's on the
  routed top, and the skew between neighbouring scan flops on distant
  branches of the tree reduced by stitching the chains by clock branch.
* Setup after the tree: the defect event registers on the aclk side
  (-61 ps) and the scheduler's clock gate enables (-42 ps).
* ``make signoff`` from end to end.
