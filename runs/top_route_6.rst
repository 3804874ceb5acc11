==========================================================================
Top run 25 and ``make signoff`` from an empty build: repeated bank taps
==========================================================================

Top route record 5 ended with run 24's global route clean after its
iterations (-28.2 ps) and its stage stopped by the incremental route after
the hook's design-rule repair. This record holds the change to that stage,
a trial of repeaters on the banks' clock taps on run 24's tree, top run 25
(run 24's placement with those repeaters), and the first ``make signoff``
from an empty build folder. Every run used eight threads; the trial used
two, in a session of its own on a copy of the database.

1. The global-route stage
=========================

``global_route -start_incremental`` and ``-end_incremental`` set the
router's allowance for overflow afresh from their own flags, so the
``grt::set_allow_congestion 1`` of run 24's hook held for the repair's own
incremental routes but not for the hook's last one, which then stopped
the stage (``GRT-0116``). The 423 buffers of that repair went in beside
routes that the iterations had only just fitted, and their nets found no
room. The hook after global routing (``flow/top_grt_repair.tcl``) now
repairs nothing: it times the global routes in both corners and lists the
slew, capacitance and fanout violators for the record. The design rules
are repaired by the ECO on the routed database (``make top-eco``, on
sign-off's parasitics), whose incremental global route now allows
overflow, so that the detailed router that follows it resolves it or
reports it as violations.

2. Repeaters on the banks' clock taps
=====================================

Run 24's tree left banks 6 and 7 72 and 76 ps after the spine registers
that face them, and every level above them later still (+290 to +690 ps
at the trunk's repeaters): the tap at a level's driver drove the whole
wire to the bank's pin, 200 to 660 um, whose delay grows with the square
of its length. A trial on run 24's tree before repair
(``4_1_cts_tree.odb``, placement parasitics, slow corner, the clock
estimated as M5) moved each of the two taps up level by level and put a
repeater (``BUFx12f``) every 60, 90 or 120 um along the wire, across
first and then along the bank's edge:

=====  ========  =================  ========  ========  ========  ========
Bank   Level up  Tap to pin (um)    No        60 um     90 um     120 um
=====  ========  =================  ========  ========  ========  ========
6      +0        201                +77.7     +61.8     +52.0     +45.3
6      +1        287                +127.3    +54.0     +46.4     +38.7
6      +2        304                +116.2    +40.1     +17.2     +11.8
6      +3        339                +136.7    +19.7     +1.0      -0.1
6      +4        460                +281.3    +16.8     +0.1      -10.2
6      +5        574                +482.1    +30.0     +1.0      -6.1
6      +6        660                +667.6    +35.1     +6.5      -2.9
7      +0        202                +82.1     +64.4     +54.8     +48.4
7      +2        307                +124.5    +43.2     +20.7     +15.8
7      +3        339                +140.8    +22.1     +3.5      +2.4
=====  ========  =================  ========  ========  ========  ========

(ps from the mean arrival at the facing spine registers; "level up" counts
from run 24's tap, four levels above the banks' own leaf nets.) The
120 um segment arrived earliest at every level: shorter segments add more
repeater delay than they save in wire. The tree hook
(``flow/top_post_cts.tcl``) now repeats every tap's wire at 120 um,
for every level it tries.

3. Top run 25: the tree
=======================

Run 25 starts from run 24's placed database (the same content keys) with
the new tree hook. Its lines::

    Clock: u_bank_0 registers +123.5 ps from their spine registers at the slow corner, +9.3 at 7 levels up
    Clock: u_bank_1 registers +134.2 ps ... +5.7 at 7 levels up
    Clock: u_bank_2 registers +129.1 ps ... -5.5 at 4 levels up
    Clock: u_bank_3 registers +114.8 ps ... -3.1 at 4 levels up
    Clock: u_bank_4 registers +108.8 ps ... +0.7 at 3 levels up
    Clock: u_bank_5 registers +120.9 ps ... -46.2 at 4 levels up
    Clock: u_bank_6 registers +125.9 ps ... -8.1 at 7 levels up
    Clock: u_bank_7 registers +120.2 ps ... -5.7 at 7 levels up
    Clock: u_bank_5 registers -46.2 ps from their spine registers, +4.2 after 3 buffers
    Clock: 7 buffers in front of aclk, which arrives -5.1 ps ahead of clk
    Hold: 1030 buffers in front of 203 scan inputs of flops more than 30 ps short

Every bank now ends within 9.3 ps of its spine registers on placement
parasitics (run 24: banks 6 and 7 at +71.9 and +76.4 ps), and banks 0
and 1 need no delay buffers. The hold repair started from 7,886 endpoints
and -74.1 ps and met its 20 ps margin after 9,818 buffers in 2,461 s (run
24: 10,163 buffers, 5.5 ps short). The stage took 53 minutes. After the
tree (``flow/report_timing.tcl``)::

    Timing: 4_cts.odb with cfm_top_func.sdc
    worst slack max -63.3
    tns max -1250.2
    worst slack min 16.4
    tns min 0.0
    Cells: 53231 standard cells without taps, 9515.2 um2, SLVT 14.8%

    Timing: 4_cts.odb with cfm_top_shift.sdc
    worst slack max -63.3
    tns max -1252.8
    worst slack min 9.5

The worst setup paths run from the crossbar's ``defect_valid[7]`` (clk)
to the defect event registers ``u_defect_irq/defect_first[107..110]``
(aclk), -62.6 to -63.3 ps: the launching register sees clk at 640.6 ps
and the capturing ones see aclk at 554.1 ps, so the path loses 86.5 ps
to skew, and one net of 6.7 fF takes 244 ps of wire on the placement
estimate.

4. Top run 25: the global route
===============================

The global route, resistance-aware, had 466, 220, 116, 257 and 9 tracks
over at the 5th, 10th, 15th, 20th and 25th iterations, and none after the
26th (50.9 minutes beside other runs; run 24: 28 iterations). Its final
report::

    M2   2171831   320834   14.77%   0 / 0 / 0
    M3   2914957  1024379   35.14%   0 / 0 / 0
    M4   2025564   289418   14.29%   0 / 0 / 0
    M5   2233656   595831   26.68%   0 / 0 / 0
    M6   1339551   183424   13.69%   0 / 0 / 0
    M7   1529996   368751   24.10%   0 / 0 / 0
    Total wirelength: 1740602 um

The hook's lines on the global routes' parasitics, in ``func`` mode with
both corners loaded::

    Global route: timing and design rules before detailed routing
    worst slack max -27.1
    tns max -349.5
    worst slack min 5.8
    tns min 0.0

Setup is 1.1 ps better than run 24's (-28.2 ps, TNS -690.4 ps) and hold
is met, where run 24's tree had left it 5.5 ps short. The stage wrote its
database (56.5 minutes). The hook listed 2,814 pins over the slew limit
(320 ps) and 9 drivers over capacitance, all 9 in ``u_fanout_1``. The
slew violators lie on 394 nets (read from the stage's database by an
analysis script outside the flow, in a session of its own): 261 of them under
200 um of guides, 109 of 200 to 400 um and 24 of 400 to 800 um, whose
worst carry 1.72 ns of slew: the defect event lines into
``u_defect_irq`` (about 450 um, mostly M3, driven by ``INVx4``), the
placement repair's wire buffers in lanes 1 and 3 (about 440 um, driven by
``BUFx6f``) and the configuration fan-out of ``u_fanout_1`` (230 to 345
um, driven by ``INVx1``). 358 of the 394 nets have more than 300 ps of
setup slack at the violating pin; three have less than 0. These are the
ECO's to repair on the routed database.

5. A trial of the design-rule repair on run 25's global routes
==============================================================

A session of its own read the stage's database, timed it (-27.1 ps, as
the stage did), opened an incremental route, ran the flow's
``repair_design``, legalized, and closed the incremental route with
overflow allowed, resistance-aware, and ten iterations at most::

    [INFO RSZ-0034] Found 399 slew violations.
    [INFO RSZ-0039] Resized 120 instances.
    [INFO RSZ-0038] Inserted 384 buffers in 322 nets.
    Took 53 seconds: repair_design -verbose
    TEST: incremental route 99 s
    worst slack max -22.0
    tns max -244.7
    worst slack min -5.4

79 pins stayed over the slew limit (worst 409.8 ps on the crossbar's scan
enables), and the router wrote no congestion report, which it writes only
when overflow is left. The same steps inside the stage had taken 2,002 s
and 65 minutes on run 24. The trial is not taken as a result: read from
disk, the router's routes come from the database's guides, and whether
the incremental route then counts the other nets' use of each edge was
not established, so its missing overflow may only mean that it saw an
empty grid. The test that decides it is the same order of steps (the
incremental route opened before the repair) inside the stage's own
session, after the full global route.

That test ran on run 25's tree in a separate work tree, with a hook that
opened the incremental route (overflow allowed) before the flow's
``repair_design``, legalized, closed it resistance-aware with at most 20
iterations, and counted the overflow left. The stage repeated run 25's
global route exactly (-27.1 ps, the same reports at every fifth
iteration). Then::

    [INFO RSZ-0034] Found 403 slew violations.
    [INFO RSZ-0039] Resized 123 instances.
    [INFO RSZ-0038] Inserted 394 buffers in 326 nets.
    Took 1770 seconds: repair_design -verbose
    Global route after the repair: 0 tracks over
    Global route: timing and design rules after the repair
    worst slack max -741.9
    tns max -5891.2
    worst slack min -196.9

The hook took 3,495 s. The closing route found room for every changed
net, but by long detours: the worst slews after it are 3.35 ns on the
scan enables of the crossbar's and ``u_fanout_2``'s clock gates and
2.15 ns at the scan-enable buffers, nets that the resistance-aware
router does not count as critical. With the routes in memory the
incremental route saw the other nets' use, as the trial read from disk
(-22.0 ps in 99 s) evidently did not. The repair on the global routes
is dropped for good: the hook stays a report, and the long nets go to
the ECO on the routed database, as committed.

6. ``make signoff`` from an empty build folder (release run 1)
==============================================================

``make signoff`` was started at commit ``d8a4fcf`` in a fresh clone whose
``build/`` was an empty folder, with eight threads for the top and six
for the bank, as the flow pins them. At that commit the tree hook is run
24's (no repeaters on the taps) and the hook after global routing only
reports. Outside the project's workspace the sign-off's locked limits are
not found, so its ``lock`` item read "not applicable" at both levels;
every other item ran.

==================  ======================  ===================================
Step                Time                    Outcome
==================  ======================  ===================================
bank-build          36 min                  PASS (``bank-final bank-views``)
bank-signoff        13 min                  ``SIGNOFF PASS cfm_bank: 27 passed``
top synthesis to    2 h 26 min              stages byte-identical to run 24's
global route                                (placement, tree), global route
                                            -28.2 ps, TNS -690.4 ps
top detailed route  running at this record  see below
==================  ======================  ===================================

The bank's sign-off figures equal bank run 18's to the last digit (setup
+18.9 ps, hold +6.3 ps, 13,994 cells at synthesis, 23.306 mW), and its
placed, routed and final databases have the same SHA-1 as the
workspace's (the GDS files differ; in what was not examined). The top's
floorplan, placement and clock tree databases have the same SHA-1 as
those that run 22's third try and run 24 built in the workspace, so the
build repeats exactly from committed files at a fixed thread count. Its
global route cleared its overflow after 28 extra iterations, as run 24's
did, and read -28.2 ps, TNS -690.4 ps and hold -10.6 ps on the global
routes' parasitics.

The detailed route converges far more slowly than run 19's. Run 19's
passes left 38,896, 12,455, 10,887, 3,317, 2,077, 1,643 and 1,213
violations after the first seven and took 2 h 2 min for twelve; this
route left 49,488, 24,877, 24,777, 13,270, 10,655, 9,434 and 8,627, the
first three at 21 to 40 minutes a pass (8 threads, 38.8 GB at its peak),
and was in its eighth pass when this record was written. After the third pass
the violations lie on every layer from M2 to M7: end-of-line keep-out
(11,333), shorts (5,588), metal spacing (3,134), end-of-line spacing
(2,594) and cut spacing (1,836).

7. Next fixes
=============

* Detailed routing: find where the release run's violations lie (the
  router's report at its end) before routing run 25. Candidates, none
  yet tested: the via stacks that the resistance-aware global route adds
  for nets taken up to M5 to M7 (834,762 vias after the third pass), and
  the denser rows beside the rowless box between the southern MA macros.
  The hold buffers are not the difference on their own: run 19's tree
  had 10,348, run 24's 10,163.
* The ECO on the routed database repairs the 394 long nets; its own
  incremental route reads its routes from disk, so its guides may not
  see the other nets (section 5), which the detailed router that
  follows it has to absorb.
* Top run 25: detailed route, ``top-final``, ``signoff`` in both modes and
  the own checks; the top's power and IR drop are measured there for the
  first time. Then ECO rounds on the routed database (``make top-eco``).
* Setup after the tree: the clk-to-aclk paths into the defect event
  registers lose 86.5 ps to the skew between the domains; the aclk leaf
  nets of those registers can take that much delay, or the registers
  move nearer the crossbar's southern rows.
* Banks 0 and 6 end 9.3 and 8.1 ps from their spine registers (own limit
  8 ps), less than one delay buffer's step; a smaller delay cell or a
  shorter last segment would bring them in.
* ``make signoff`` from end to end: the release run continues in its
  clone; its outcome is recorded when it has run to its end.
