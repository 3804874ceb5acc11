=====================================================
Top sign-off 1: partial runs, checks and open misses
=====================================================

The top did not reach a final database: global routing of the clock tree
database overflows (top route record, run 7), so no detailed route, GDS or
full sign-off run exists. This record gives the parts of sign-off that
could run, the checks that the flow adds for the top, the lane port slack
of design review item DR-13, and the misses by class with their fixes.

1. Sign-off runs
================

The early run judges the constraints and taps of the clock tree database
(run 6, ``4_cts.odb``, ideal clocks, no parasitics)::

    signoff run signoff/cfm_top.toml -j 6 --early build/cfm_top/results/asap7/cfm_top/base/4_cts.odb \
        --out build/signoff/cfm_top_early
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 55 s
    PASS  constrained  19 of 19 items passed, 55 s
            note: timed by set_max_delay alone, with no port budget: aresetn, rst_n
    PASS  sdc          21 of 21 items passed, 56 s
    SIGNOFF PARTIAL cfm_top (not signed off): 5 passed

The function group runs the top's bench, coverage and mutants on the RTL
(``build/signoff/cfm_top``, 6 minutes)::

    signoff run signoff/cfm_top.toml -j 6 --out build/signoff/cfm_top --only function
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 66 s
    ERROR gatesim      12 of 13 items passed, 141 s
            error final/build: files.odb: there is no file build/cfm_top/results/asap7/cfm_top/base/6_final.odb
    PASS  mutants      2 of 2 items passed, 355 s
    figures: bench_desc_per_kcycle=3062 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=11
    SIGNOFF FAIL cfm_top (not signed off): 4 passed; failed: gatesim

The one failing item is listed in ``signoff/pending``
(``cfm_top:gatesim:final/build``). The logic, timing, layout, decks and
project groups need the final database and were not run.

The configuration now takes the bumps as power's sources. The floorplan
stage writes their list from the grid's M9 straps (384 points a rail) into
the build folder, ``make top-bumps`` copies it to ``signoff/cfm_top_bumps.toml``,
which the configuration includes, and a ``[[rebuilt]]`` entry holds the two
equal. ``signoff validate`` reads the configuration without error. The drop
analysis itself has not run.

2. Placed-database check
========================

``make top-check`` (``flow/check_placed.tcl``) failed on the top for two
causes that are not faults. It now accepts them on written terms
(``flow/top_check_exceptions.tcl``), and passes on run 3::

    Note: test_mode = 1 held at 21 loads and released at 117 clock-gate test enables
    Note: aresetn has no clock and is bounded by set_max_delay alone
    Note: rst_n has no clock and is bounded by set_max_delay alone
    Note: 1 test enable held by case analysis, released at the clock gates
    Note: 2 endpoints reached only from bounded unclocked inputs
    Note: 117 clock-gate test enables released from case analysis
    PASS: 3_place.odb with cfm_top_shift.sdc: constraints, macros and supplies

An input without an input delay passes only if it is named as unclocked
and a ``set_max_delay`` times a path from it. In ``shift`` mode the case on
``test_mode`` moves from the port onto each of its loads but the clock
gates' test enables, so that OpenSTA passes the clock through the gates and
times their registers, while the reset bypass keeps the mode's value. The
16,653 endpoints that were unconstrained are then timed, and only the
released enables and two reset registers, which only the bounded resets
reach, are excused.

The check was seen to fail on two bad copies of the constraints
(logs ``check_bad_rst.log`` and ``check_bad_lanes.log`` in the top's log
folder): without the bound on ``rst_n``, and with the lane data inputs
left out of their input delay and ``test_mode`` no longer held::

    FAIL: rst_n has neither an input delay nor a bound
    FAIL: core_rst_n$_DFF_P_/D is unconstrained
    [ERROR FLW-0941] 3_place.odb with cfm_top_shift.sdc: 2 failures.

    FAIL: test_mode holds no constant in cfm_top_shift.sdc
    FAIL: lane0_req_data[0] has no input delay
    [ERROR FLW-0941] 3_place.odb with cfm_top_shift.sdc: 834 failures.

``make bank-check`` passes as before.

3. Lane port slack (DR-13)
==========================

``make top-lanes`` gives the worst slack of each lane's ports in ``func``
mode, setup at the slow corner and hold at the fast corner, with the
failing endpoints of each group. The routed top does not exist, so the
clock tree database stands in for it (``flow/top_report_lanes.tcl`` on
``4_cts.odb``, placement parasitics).

=====  ============  ==================  ==================  ==================  ==================
Lane   Ports         Setup, placed       Hold, placed        Setup, tree         Hold, tree
=====  ============  ==================  ==================  ==================  ==================
0      req inputs    +110.7 ps (0/83)    +60.1 ps (0/83)     +36.7 ps (0/83)     +9.1 ps (0/83)
0      rsp outputs   -101.7 ps (52/130)  +99.6 ps (0/130)    -119.0 ps (57/130)  +150.8 ps (0/130)
1      req inputs    +112.2 ps (0/83)    +31.0 ps (0/83)     +17.5 ps (0/83)     +6.3 ps (0/83)
1      rsp outputs   -103.5 ps (2/130)   +82.2 ps (0/130)    +14.8 ps (0/130)    +101.8 ps (0/130)
2      req inputs    +112.6 ps (0/83)    +64.3 ps (0/83)     +27.5 ps (0/83)     +15.9 ps (0/83)
2      rsp outputs   -83.9 ps (40/130)   +99.1 ps (0/130)    -74.4 ps (36/130)   +100.4 ps (0/130)
3      req inputs    +172.4 ps (0/83)    +30.8 ps (0/83)     +98.9 ps (0/83)     +9.4 ps (0/83)
3      rsp outputs   +19.9 ps (0/130)    +81.1 ps (0/130)    +23.8 ps (0/130)    +93.3 ps (0/130)
=====  ============  ==================  ==================  ==================  ==================

The placed figures count from ideal clocks and the tree's from the mean
arrival. Each lane's inputs end on 83 registers. The global-route overflow
by channel, the other figure of DR-13, is in the route record.

4. Misses by class
==================

Setup at the slow corner in ``func`` mode on the clock tree database
(run 6, placement parasitics), 1,130 failing endpoints, grouped by the
units of start and end. Hold fails on one endpoint, a scan input of the
indirect engine, by 3.5 ps at the fast corner.

=====================================  ==========  =========  ==============================================
Class                                  Worst       Endpoints  Cause and planned fix
=====================================  ==========  =========  ==============================================
Lane front to its clock gates'         -199.4 ps   184        Enable drives all copies of a gate; buffer the
enables                                                       enable to each copy's cluster, or clone the
                                                              enable logic with the gate
Lane front head to entry data          -160.8 ps   164        78 ps of skew between launch and capture
                                                              leaves, and a 262 ps ``AO221x2`` on 29 fF;
                                                              even the leaves' latency, then repair
Lane front to scheduler, data and      -145.4 ps   451        14 levels of reservation logic (as placed);
gate enables                                                  the spine RTL change
AXI registers to indirect engine       -122.8 ps   27         ``aclk`` launch 106 ps after the ``clk``
(``aclk`` to ``clk``)                                         capture, which lies below ``clk``'s mean;
                                                              balance ``aclk`` to the indirect engine's
                                                              registers, not to the mean
Crossbar to ``laneN_rsp_*`` outputs    -119.0 ps   93         Output register 69 ps after the mean and 512
                                                              ps of wire buffers to the pin; guide the
                                                              output registers to their mouth and give
                                                              them an early leaf
Scheduler select to crossbar           -109.8 ps   172        One select drives 128 bits at three mouths;
                                                              duplicate the select register per mouth
Other (crossbar, indirect engine,      -80.9 ps    32         Local logic and wire; repair after the tree
MA macro read)                         and less               with more of the endpoints
=====================================  ==========  =========  ==============================================

Routing is the first miss: the spine's middle band cannot carry the
vertical traffic (route record), and no timing figure after global routing
exists.

5. Not checked
==============

Nothing after global routing has run: antenna, fill, GDS, DRC, LVS, the
drop on the bumps, the final report hook that gives M8 and M9 their
resistance (``flow/top_final.tcl``), and every sign-off check that needs
the final database. The ``shift`` mode was timed only by the early run's
constraint checks. No picture of the routed top exists
(``runs/cfm_top_routed.png`` was not made).

6. Full run on the current RTL
==============================

After the spine's timing changes and top run 14, ``signoff run
signoff/cfm_top.toml -j 4`` was run in full, with no final database::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 117 s
    OPEN  gatesim      12 of 13 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 402 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfm_top: run once with --record, and commit it
    SIGNOFF FAIL cfm_top (not signed off): 8 passed; failed: equiv, rtl, structure, crossings, placement, ...

Every check that reads the final database stopped on its absence, and each
is a row of ``signoff/pending`` with that reason. The gate simulation of
the synthesized top passed from its random and all-ones starts, and the
committed bump list equals the one that run 14's floorplan wrote.
