==================================================================
Top run 28: wire parasitics scaled to sign-off's extraction
==================================================================

Top run 26 read -15.5 ps of setup at global routing and -91.3 ps at
sign-off on the same netlist (top route record 9); the flow's repairs
after the tree had judged every long net by an estimate that sign-off
does not share. This record measures the gap on run 26's own databases,
scales the flow's wire parasitics to close it, and follows top run 28,
the first run on the scaled values, built on bank run 20's views (bank
place record 4). Every study below ran in its own OpenROAD session at the
slow corner alone (``CORNERS=slow``) unless it says otherwise, on the
databases and sign-off extraction of run 26 (flow 996e9fd).

1. Where the 76 ps went
=======================

The worst path at sign-off, ``u_scheduler/lane_request[45]`` to
``u_fanout_3/bank_req_data[122]``, was timed three ways on the same
netlist: on placement parasitics after the tree (``4_cts.odb``), on the
global route's estimate (``5_1_grt.odb``, ``estimate_parasitics
-global_routing``) and on sign-off's SS extraction of the routed top::

                          launch clock   data path   capture clock   slack
    global route estimate     609.3        797.1        1427.2        +2.4
    sign-off extraction       616.6        865.9        1413.8       -91.3

The data path took 68.8 ps more on the extraction, spread over every
stage: each wire buffer 2 to 8 ps slower, each wire 3 to 8 ps, the
register's clock to output 4 ps; the clock skew between the spine's middle
and its south end took the other 20 ps. Net by net, sign-off's extraction
gave signal nets whose pins span more than 10 um 12 to 15% more wire
capacitance than the global route's estimate (median ratio of 22,000 nets:
1.13 for 10 to 30 um, 1.16 for 30 to 60, 1.14 for 60 to 120, 1.15 for
120 to 250 um), and shorter nets less (0.68), where the estimate rounds up
to whole routing cells. Against placement parasitics the long nets read
1.12 to 1.19 times as much.

The extraction (the platform's extraction rules) is the one that sign-off
reads; the flow's estimate takes the platform's layer values, which are a
fit to smaller designs. The flow's layers were therefore scaled, and the
scale judged on the same global route::

    layer scale (R, C)    worst setup   worst of the path above    TNS
    1.00, 1.00              -23.8 ps         +2.4 ps           (not read)
    1.00, 1.14              -68.8 ps        -51.3 ps         -5,338 ps
    1.15, 1.14             -118.8 ps        -91.3 ps        -11,636 ps
    1.25, 1.20             -179.5 ps       -142.2 ps        -27,939 ps
    sign-off (SS)           -97.9 ps        -91.3 ps         -9,191 ps

(slack at the slow corner alone; sign-off's TNS is func SS of run 26's
sign-off). Resistance 1.15 and capacitance 1.14 give the worst path as
sign-off reads it and a total somewhat above it, and are now the top's
values at every stage (``flow/top_rc.tcl``). Clock nets keep the
platform's M5 values at placement: on them the tree of top run 27 put
clk's registers 60 to 90 ps later than sign-off put run 26's, so the
clock needs no more pessimism.

2. Clock arrival: placement, global route and extraction
=========================================================

On run 26, the same tree read clk's registers at these means by 50 um of
height (slow corner, ps; y from the south edge)::

    y (um)       50    150    250    400    500    600    750    800
    placement   681.3  639.0  667.2  674.5  642.8  664.0  667.3  680.4
    extraction  609.9  578.4  617.0  633.4  605.8  608.0  609.5  619.0

Most of the difference (45 ps) lies between the clk port on the north
edge and the tree's root in the middle, which every register shares. Below
the root the ends gain 15 to 25 ps on the middle after routing; with 5%
derating the two branches of a middle-to-end path differ by about 40 ps
more, which is the skew in the worst path above.

The banks' offsets against their spine registers (the boundary skew
check's measure, with the bank's registers at its clock pin plus its
view's clock tree path) moved thus on run 26::

    bank              0      1      2      3      4      5      6      7
    after the tree  +3.6   +9.7   +2.5   +2.6  +11.3   +9.6   +2.6   +8.0
    global route   -10.0   -7.8  -23.6  -22.6   -8.5   -9.4   -2.4   -3.0
    extraction      -7.3   -9.1  -24.8  -23.8  -11.4  -10.4  +34.2  +37.0
    flat (own)      +3.7   +9.9   -6.2   -7.1   +4.4   +5.2  +43.3  +51.8

(the last row is the boundary skew check on both levels' extractions,
which takes the bank's own registers in place of its view). For banks 0 to
5 the global route's estimate is within 3 ps of the extraction. Banks 6
and 7 hang from the trunk in the spine's middle on taps of about 440 um,
six and seven repeaters long: on the extraction their taps took 15 ps more
than on the global route (two segments each 8 to 11 ps slower, with 33 to
36 ps of slew against 25), and their spine registers at the south end
arrived 12 ps earlier than those of bank 0. Neither shows before the
detailed route, so the taps of banks 6 and 7 are to be set on the
extracted top, by the ECO stage.

3. Top run 28
=============

Run 28 was built in a clone at ``067e5b5`` with its own build folder, on
bank run 20's abstract, views and layout (``TOP_BANK_*`` set to that run's
files), eight threads at every stage.

Placement. The placement's setup repair ended at +0.3 ps (run 26: -76.9
ps, on the defect paths that run 27 then registered), in 73 s.

Clock tree. The builder chose clusters of 20 sinks (runs 26 and 27: 10)
and hung two of its leaves at the south end from level-5 buffers 589 and
655 um away, in the west strip at the spine's middle, each through four
wire buffers (section 4). The banks' taps were placed at both corners
within -0.2 to +14.5 ps of their spine registers, and aclk took 16
buffers to arrive 10.8 ps ahead of clk. After the tree, setup repair
ended at -10.9 ps and hold repair stopped at -129.3 ps after 1,338
buffers (RSZ-0064), every miss at the crossbar's registers behind the two
far leaves. The stage took 36 min.

Global route. No overflow after 12 extra iterations, 17 min. The flow's
report, with both corners loaded, read setup -39.5 ps (TNS -2,923.3 ps),
hold -106.9 ps and 106 pins over the slew limit (worst
u_fanout_1/cfg_data_q[69]/D, 484 ps, then the scan enables of the
crossbar's clock gates, 477 ps). At
the slow corner alone the global route reads setup -39.5 ps, TNS -2,669
ps over about 180 endpoints (101 of them in the scheduler), against
-118.8 ps and -11,636 ps for run 26's global route on the same parasitic
values; at the fast corner alone hold is -106.9 ps, and every endpoint
short of it is one of the crossbar's registers behind the far leaves.

4. The clock tree's far leaves
==============================

The crossbar's registers that miss hold on run 28 take their clock from
the tree builder's leaf buffers ``clkbuf_leaf_323_clk`` and
``clkbuf_leaf_325_clk`` at the south end (y 68 and 73 um). Their tree
buffers, ``clkbuf_5_20_1_clk`` and ``clkbuf_5_21_1_clk``, stand at y 652
and 653 um, the second in the west strip (x 4.6 um), and the nets between
carry four wire buffers each::

    clkbuf_5_21_1_clk   (4.6, 653.4)  ->  wire36805 (75.7, 605.9)
      -> wire36804 (79.1, 473.3) -> wire36803 (95.4, 359.9)
      -> wire36802 (79.1, 216.5) -> clkbuf_leaf_325_clk (79.0, 73.2)

On placement parasitics at the fast corner alone the crossbar's register
``bank_response[907]`` saw the clock at 655.8 ps against bank 7's launch
at 319.3 ps on its clock pin, and hold read -129.1 ps after the repair.
Measured from every leaf buffer to the tree buffer above it, past wire
buffers (``flow/top_tree_check.tcl``)::

    run     clusters   leaves   farthest leaf from its tree buffer
    26         10        323        142.9 um
    27         10        327        128.0 um
    28         20        323        654.6 um (6 leaves over 200 um)

The builder picks its cluster size itself, and took 20 only on run 28. The
flow now gives it clusters of 10 sinks within 50 um, and checks every leaf
after the tree is built, before the banks' taps and the repairs, stopping
the stage on any leaf over 200 um from its tree buffer. The check fails on
run 28's tree (6 leaves, up to 654.6 um) and passes on those of runs 26
and 27.

5. Top run 29: the tree again, with clusters of 10
==================================================

Run 29 is run 28 from its placed database on, with the clusters fixed at
10 sinks within 50 um and the tree check (``49550e2``), built in a second
clone whose build folder took run 28's files up to placement; only the
tree's stage and the global route ran. With the size given, the builder
made 102 leaf buffers (323 on runs 26 to 28), the farthest 150.3 um from
its tree buffer, and the check passed. The banks' taps came within +5.8
to +12.0 ps of their spine registers at SS and +3.4 to +13.1 ps at FF,
aclk took 16 buffers (-10.9 ps against clk), setup repair ended at +0.06
ps and hold repair at -6.8 ps after 1,639 buffers; 2,306 buffers went in
front of 403 scan inputs first (1,920 on run 28). The stage took 44 min;
its first start was stopped by the memory guard while run 28's detailed
route held 40 GB, and it ran again once the route's memory fell.

Its global route had no overflow after 12 extra iterations (20 min); the
flow's report read 134 pins over the slew limit (worst
u_fanout_1/cfg_data_q[31]/D, 551 ps). At
the slow corner alone setup reads -47.5 ps (TNS -3,765 ps; 121 of about
240 endpoints in the scheduler, 42 in lane 3's front end), and at the fast
corner alone hold reads -14.0 ps at two endpoints only,
``core_reset_aclk`` and ``core_ready_aclk`` (-8.8 ps). The crossbar's
hold misses of run 28 are gone. Run 29 was not routed in detail: its
route would have needed the machine's memory beside run 28's sign-off.

6. Top run 28's sign-off
========================

Run 28 was finished (fill, GDS with bank run 20's layout merged) and
signed off in a worktree at ``067e5b5`` whose build folder held run 28's
results and bank run 20's, at eight jobs (65 min). ``drc``, the bench
groups, ``gatesim``, ``equiv`` and ``rtl`` were left out to fit the
session. The tool's last line::

    SIGNOFF FAIL cfm_top (not signed off): 16 passed; failed: lvs, levels,
    goals; open: routing, slack, clocks, electrical, record; not
    applicable: frozen, antenna, faults; not run: bench, coverage,
    mutants, gatesim, equiv, rtl, drc

``lvs`` fails only on its pending row (nothing fails under it), which is
removed: run 28's three router violations are spacing, not shorts.
``levels`` fails because bank run 20's sign-off predates the defect
unit's RTL change (13f8787), which that check counts among the bank's
inputs; ``goals`` errs only on the bench figures that the partial run did
not measure (die area 191,650 um2 and aspect 4.003 pass). Against run 26::

                                   run 26            run 28
    setup, func SS            -91.3 ps, 351 ep.   -90.9 ps, 148 ep.
    setup TNS, func SS            -8,245 ps          -3,895 ps
    hold, func FF                 -85.9 ps           -99.0 ps (83 ep.)
    slew pins, SS / TT / FF      278 / 133 / 157    219 / 121 / 134
    router violations                 4                  3
    aclk port skew (SS)           128.5 ps           passes
    clk port skew (SS)             passes        48.1 ps (at most 44.5)
    static drop                    0.90%              1.03%
    LVS                         one short            passes

The worst setup paths, by start and end unit (func SS)::

    lane input port -> lane front end       -90.9 ps (lane 1), -69.8 (lane 3)
    scheduler -> lane front ends            -77.8 ps
    lane front ends -> scheduler            -51.0 ps
    scheduler -> row 3's fan-out            -42.8 ps (-91.3 on run 26)

The worst is the lane input port ``lane1_req_data[62]``: its path from
the pin, a wire buffer and the port's input buffer take 466 ps after the
356 ps budget, and its register, behind a clock gate in lane 1's front
end, sees clk early: in the path the capture clock, derated early, comes
88.5 ps before the launch reference that the input delay starts from,
derated late (555.9 against 644.4 ps), and sign-off's port skew check puts
the lane front ends' input registers up to 48.1 ps before the registers'
mean arrival (u_lane_front_2/e0_seq[7] at 556.9 ps against 605.0 ps). Every hold miss is one of the crossbar's registers behind the two
far leaves (section 4).

The project's own checks on run 28 (with bank run 20's sign-off files):
SLVT 13.9%, widest channel 11.904 um, 9 top chains flush (pass); flat
timing func SS setup -102.1 ps and hold -54.5 ps, func FF hold -103.1
ps, shift SS setup -77.8 ps, shift FF hold -13.9 ps (fail); boundary skew
at SS -11.4, +9.7, +4.1, -10.3, -14.4, -11.1, +31.3, +26.1 ps for banks 0
to 7, and at FF +0.5, +4.8, -1.3, -8.2, -8.2, -9.0, +29.8, +8.4 ps (fail).

7. What comes next
==================

* Setup at the lane ports and between the scheduler and the lane front
  ends: hold the lane front ends' input registers at the mean arrival
  (none of the tree's input-register leaves is made today, since the
  registers sit behind clock gates and wire buffers), and give the repair
  after the tree the margin that the global route takes from it (run 29:
  +0.06 ps after the tree, -47.5 ps at global route).
* Route run 29's tree, or its successor, and read hold on it.
* The north end's M3 spacing violations, at the same two rail columns on
  runs 26 and 28: less density in the AXI slave's and defect unit's rows.
* Banks 6 and 7's taps, and the last violations, on the routed top by the
  ECO stage.
