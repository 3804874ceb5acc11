=====================================
Top runs 2 and 3: placement
=====================================

The top was placed (``make top-place``) on the bank's own abstract and
views, after a series of trial runs on a stand-in abstract of the planned
size while the bank was still being built. This record gives what those
trials showed, what was changed, and the figures of the two placements on
the real views. All timing is before the clock tree, with ideal clocks, on
the MA macros' typical view and the bank's Liberty model, and is an
estimate.

The picture of run 3's placement is no longer kept (the committed picture
shows top run 19, top place record 4). In run 3 the spine's cells gather around the MA macros and the channel
mouths, the strips along the spine's edges beside each row hold that row's
fan-out and return registers, and the spine beside rows 0 and 3 is nearly
empty. The channels and the outer strips hold port and repair buffers.

1. Outline
==========

The bank's abstract measures 75.384 x 187.92 um. The outline script derives
a die of 214.812 x 798.12 um (1:3.72) from it, with 8.02 um strips, a 48 um
spine, 12 um channels and 5.22 um end margins::

    Top outline: die 214.812 x 798.120 um from banks of 75.384 x 187.920 um
    Floorplan: 8 banks, 4 MA macros, 131 north pins, lanes from y 266.04 to 532.08 um
    Bumps: 64 VDD and 64 VSS, 384 and 384 source points, in build/cfm_top/cfm_top_bumps.toml
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

2. Failures and fixes
=====================

Each failure below was met on the stand-in abstract and fixed before the
runs on the real views.

========================================  ====================================  =========================================
Failure, with the tool's line             Cause                                 Fix
========================================  ====================================  =========================================
``GPL-0301 Utilization 163.249 %          Soft blockages over the channels and  Blockages removed
exceeds 100%``                            strips were counted as fixed area in
                                          every placement region
``Number of overflowed tiles: 200860      The congestion estimate spreads nets  ``GPL_ROUTABILITY_DRIVEN = 0``
(38.16%)``, then ``GPL-0307``             over boxes that cross the banks,
                                          which leave the top M7 alone
Timing-driven repair still at its first   One net of 9,192 pins (``scan_en``)   ``scan_en`` held at 0 and untouched in
iteration after 15 minutes                                                      global placement, then split into 12 um
                                                                                tiles, each with its own buffer
``GPL-0305`` and ``GPL-0307``: wire       The placement regions: the wire       Guided registers moved into their boxes
length grew tenfold after the regions     length grew once the regions had      after free global placement, no regions
had converged, twice                      converged
``DPL-0036 Detailed placement failed``    Repair buffers over banks, up to      ``-max_displacement {1400 360}``
on 455 instances                          37 um from a row, beyond the default
                                          reach of 27 um
Indirect engine to scheduler -807 ps,     Their one-cycle paths crossed 400 um  The indirect engine and the interrupt
crossbar to defect interrupt -165 ps      and 700 um from the north end         logic are placed freely
Reset to ready output -1,062 ps, AXI      The timer adds an output delay to a   Bound of one period of each domain; no
ready -391 ps                             ``set_max_delay``; clear arcs traced  timing through clear arcs
Flow's repair stuck on ``s_axi_rvalid``   ``test_mode`` timed against ``clk``   No budget on ``scan_en`` and
at -598 ps                                reached the AXI outputs through the   ``test_mode``, which are constant in
                                          reset test bypass                     both modes
18,620 supply pins of repair buffers      No ``global_connect`` after repair    ``global_connect`` after the placement
unconnected (``flow/check_placed.tcl``)                                         repair
========================================  ====================================  =========================================

3. Result
=========

The two placements on the real views are compared below. Run 3 differs
from run 2 in the bank's final views, chain 8 running from and back to the
north edge, and a placement repair over 30% of the violating endpoints in
place of 10%. Setup is at the slow corner, hold at the fast corner, both
from ``make top-timing``.

====================  =============  =============
Figure                Run 2          Run 3
====================  =============  =============
WNS func              -62.1 ps       -141.5 ps
TNS func              -10,860 ps     -27,585 ps
Hold WNS func         -5.9 ps        -8.7 ps
WNS shift             -51.9 ps       -87.3 ps
TNS shift             -1,357 ps      -4,242 ps
Hold WNS shift        +12.6 ps       +13.6 ps
Standard cells        43,269         43,248
Cell area             8,124.5 um2    8,120.3 um2
SLVT                  21.1%          20.9%
Utilization           75.4%          75.4%
====================  =============  =============

Utilization counts standard cells, taps and macros over the core. The
spine's own rows are 17.2% full. The same netlist placed twice gave worst
paths 80 ps apart: the spine's
middle is placed freely, and the scheduler's and crossbar's paths are long
enough in logic that the placement of their few last cells decides them.
The target of -45 ps at placement is not met in either run.

The lines that matter from run 3's report (func, slow)::

    worst slack max -141.5
    tns max -27584.7
    worst slack min -8.7
    Cells: 43248 standard cells without taps, 8120.3 um2, SLVT 20.9%

The worst paths of run 3 by source and destination are listed below.

=====================================  ==========  ==========  ==========================
Path                                   Worst       Endpoints   Cause
=====================================  ==========  ==========  ==========================
Lane front head to scheduler E3        -141.5 ps   135         14 levels of reservation
                                                               logic after the head
Crossbar lane output to ``rsp`` port   -103.5 ps   94          ``INVx1`` and ``BUFx2``
                                                               left unsized on the way
                                                               out
Scheduler select to crossbar E10       -100.2 ps   250         One select drives 128
                                                               bits at three mouths
MA macro read to elastic buffer entry  -86.5 ps    57          Macro read, entry select
                                                               and classification
Scheduler to lane front buffer         -87.3 ps    98          ``head_pop`` back into
                                                               the buffers' pointers
=====================================  ==========  ==========  ==========================

Sign-off's early run on run 3's placed database passes every check that it
makes (``signoff run signoff/cfm_top.toml --early``)::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 62 s
    PASS  constrained  19 of 19 items passed, 62 s
    PASS  sdc          21 of 21 items passed, 63 s
    SIGNOFF PARTIAL cfm_top (not signed off): 5 passed

4. Not checked
==============

No clock tree, global route or parasitic extraction was run, so there is no
routing overflow, and port budgets count from ideal clocks. The scan chains
were not simulated.

``make top-check`` (``flow/check_placed.tcl``) finds the macros legal and
every supply pin connected, and fails on two lines::

    FAIL: cfm_top_func.sdc: Warning: There are 2 input ports missing set_input_delay.
    FAIL: cfm_top_shift.sdc: Warning: There are 16653 unconstrained endpoints.

The two inputs are ``rst_n`` and ``aresetn``, which have no clock and are
bounded by ``set_max_delay`` alone; sign-off's early run accepts them. The
unconstrained endpoints in shift mode are the registers behind clock gates,
whose test enable ``test_mode`` holds at 1, which OpenSTA passes no clock
through. At the top ``test_mode`` also drives the reset synchronizers'
bypass, so the check cannot release it as it does for the bank.
