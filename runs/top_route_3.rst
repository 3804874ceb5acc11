=====================================================
Top run 19: detailed route, GDS and first sign-off
=====================================================

Run 19's global route (top route record 2) was taken through detailed
routing, fill, the final report and the GDS merge with the flow's stage
recipes, and ``signoff`` was run on the result in both modes. The figures
below are from that run, from the project's own checks on it, and from the
flat timing of both levels (``make own-flat-timing``) with bank run 18.

1. Detailed route and GDS
=========================

The detailed router was limited to 12 passes (8 threads, 2 h 2 min, 38 GB
at its peak). Its violations fell steadily and stood at 363 after the last
pass::

    38,896  12,455  10,887  3,317  2,077  1,643  1,213  909  635  591  571  537  363

Every one of the 363 lies in a spot of about 10 x 10 um at the north end of
the spine (x 110 to 130 um, y 777 to 787 um), where the north guide packs
the AXI4-Lite slave's 1,571 cells under the AXI pins. The box was sized for
half the rows' density, and the flow's repair and hold buffers filled it.
The router's report gives end-of-line keep-out (166), shorts (71), end-of-line
spacing (43), metal spacing (40) and cut spacing (39) on M2 to M5.

The first GDS merge failed: the top's configuration did not name the bank's
GDS, so the merge found no layout for ``cfm_bank``. The configuration now
takes it from the bank's run (``ADDITIONAL_GDS``, with the bank's GDS in the
final stage's key), and the merge passed.

2. Sign-off
===========

``signoff run signoff/cfm_top.toml -j 6 --out build/signoff/cfm_top`` on the
final database, both modes (the verdict is in section 4). The checks below
passed or failed only on a pending row that no longer fails:

    lock, rebuilt, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
    crossings, placement, macros, grid, corners, exceptions, constrained, sdc

``antenna`` has nothing to judge, since the kit has no antenna rules. The
rest miss, each listed in ``signoff/pending``::

    OPEN  slack        25 of 45 items passed
            fail setup/func/SS: -1.6547 ns (at least 0), u_crossbar/bank_response[83]$_DFFE_PP_/QN to
                 u_crossbar/lane_data_n_q[211]$_DFFE_PP_/D; 695 of 25156 endpoints miss, by 262.8 ns in all
            fail hold/func/FF: -0.062626 ns (at least 0), scan_in[8] to u_axi_regs/aw_addr_q[0]$_DFFE_PP_/SI;
                 309 of 25150 endpoints miss, by 4.184 ns in all
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 2777 pins over; worst u_lane_front_1/_3242_/A2 2.747 ns (at most 0.32)
            fail capacitance/func/SS: 108 pins over; worst u_crossbar/_06436_/Y 120.1 fF (at most 46.08)
    OPEN  clocks       10 of 16 items passed
            fail port_skew/func/SS/clk: 0.069287 ns (at most 0.04445), u_fanout_0/bank_req_valid[7]$_SDFF_PN0_/CLK
                 at 0.5649, mean 0.6342; 10 of 855 port registers over
    OPEN  routing      4 of 27 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 32 shorts: VDD to net32358 to u_axi_regs/_0015_ to u_axi_regs/_0836_, ...
    OPEN  parasitics   0 of 3 items passed
            fail SS: 20 of 54832 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  power        0 of 1 items passed
            error run: the parasitics do not fit the layout (net scan_out\[8\]_buffer not found)
    OPEN  ir           0 of 1 items passed
    OPEN  structure    4 of 6 items passed

The structure check listed 60 unread inputs (descriptor bits [87:73] of
each lane, which the interface leaves unread) and two constant outputs (bit
0 of ``s_axi_bresp`` and ``s_axi_rresp``, since the slave answers OKAY or
SLVERR). Both are now allowed in the configuration with their reasons, and
``--only structure`` passes on the same database.

The scan chains' end cells are named after their ports
(``scan_out[8]_buffer``). Sign-off's power run does not find such a name in
its parasitics and stops, and the same 20 nets count as unannotated in the
parasitics check. OpenSTA reads the same files with every driver annotated
(section 3). The top's scan stitching now names these cells without brackets.

3. Own checks and flat timing
=============================

The project's own checks were run on run 19's final database and on both
levels' sign-off netlists and parasitics (bank run 18's layout with the
current bench).

==========================  ======  ==================================================
Check                       Result  Figure
==========================  ======  ==================================================
Flat timing, func, slow     FAIL    setup -1,655.1 ps (TNS -266,756), hold -69.9 ps
Flat timing, func, fast     FAIL    setup -1,190.9 ps, hold -70.6 ps (TNS -3,636.8)
Flat timing, shift, slow    FAIL    setup -758.3 ps, hold -20.1 ps
Flat timing, shift, fast    FAIL    setup -406.7 ps, hold -41.3 ps
Boundary skew, slow         FAIL    -91.7 ps at ``u_bank_4`` (at most 8 ps)
Boundary skew, fast         FAIL    -68.3 ps at ``u_bank_4``
SLVT share, both levels     PASS    14.9% (28,688 of 191,968 cells)
Channel widths              PASS    12.000 um
Scan flush, final netlist   PASS    9 chains
==========================  ======  ==================================================

Every driver was annotated in the flat sessions. The boundary skew check
compares each bank's port registers with the spine registers that face it
at the slow corner::

    u_bank_0   369 spine registers   602.5 ps,  603 bank registers   603.2 ps, skew   +0.7 ps
    u_bank_3   369 spine registers   603.2 ps,  603 bank registers   565.8 ps, skew  -37.4 ps
    u_bank_4   369 spine registers   680.4 ps,  603 bank registers   588.7 ps, skew  -91.7 ps
    u_bank_5   369 spine registers   656.7 ps,  603 bank registers   591.7 ps, skew  -65.0 ps

The tree hook had balanced each bank against the top's mean arrival, not
against the registers that face it, and could only move a bank's pin up
the tree, never delay it.

The lane ports' slack on the routed database with the flow's extraction
(``flow/top_report_lanes.tcl``, design review DR-13) is given below. The
request inputs of lanes 1 and 3, whose pins stand level with the middle
channel while their registers are at the southern one, miss the most::

    Lane  Ports          Setup ps  Endpoints    Hold ps  Endpoints
    0     req inputs         60.9       0/83        3.6       0/83
    0     rsp outputs        -1.8      1/130      113.6      0/130
    1     req inputs       -167.1       2/83        7.7       0/83
    1     rsp outputs       -23.8      1/130      131.5      0/130
    2     req inputs        117.1       0/83       11.4       0/83
    2     rsp outputs       -55.8      1/130       96.5      0/130
    3     req inputs       -435.2       2/83       41.6       0/83
    3     rsp outputs        41.6      0/130      124.5      0/130

4. Diagnosis and next fixes
===========================

The misses fall in four classes.

* Setup and slew: the global route's repairs were skipped on run 19 (top
  route record 2), so the nets that the router detoured around the middle
  channel's mouth reached the detailed route unbuffered. The worst path and
  the slew and capacitance misses are on those nets. Repair of the design
  rules alone on the global routes took run 19 from -1,704.3 ps to
  -546.4 ps (TNS -204,720 to -36,369) in 36 minutes, in a session of its
  own. The remaining worst paths there ran from an MA macro's read data pin,
  which drove a detoured net of 94 fF with no buffer (1,000 ps of wire), to
  the indirect engine, and from the crossbar to the lane output registers.
* Routing, LVS shorts and DRC: the 363 violations at the AXI slave.
* Hold and port skew: the scan input of the aclk chain (``scan_in[8]``) is
  timed against clk, so its hold check to the AXI slave's first scan flop
  counts from clk's arrival. The flat hold misses and the port skew sit on
  scan and bank request paths. Banks 3 to 5 see the clock up to 92 ps
  before the spine registers that face them.
* Power and IR: not measured, because of the bracketed names above.

Top run 20 carries the fixes that need no RTL: MA macros 40 um from the
middle channel, no rows beside the banks but at the lane port ends, the
north guide at a quarter of the density, MA read data buffered beside the
macros, repair of the design rules after global routing, banks balanced
against their facing registers (and delayed where early), and scan end
cells without brackets (top place record 5). The scan input's clock and an
ECO round on the routed database (``make top-eco``) are next.

5. ECO stage
============

The ECO round (``flow/eco.tcl``, ``make top-eco``) reads the last sign-off
run's parasitics, repairs on them, takes the wires off every net whose pins
changed or moved, and routes again. It was tried on a copy of the routed
bank (bank run 18) with bank sign-off's parasitics. Hold repair there
worked to its 10 ps margin against the 6.3 ps that sign-off measures, and
changed 1,535 nets. The detailed route stopped twice on a pin without an
access point on nets that the repair had not touched (``DRT-1231``,
``u_rmw/s2_fields[5]`` and ``u_queue_1/g_entry[4].entry_q[0]`` scan
enables). The script now takes the wires off such nets and routes again,
and did so both times. The third route then stalled at 369 violations
(shorts and end-of-line keep-out on M2 to M5) through 60 passes and was
stopped. The stage has not been run on the top, and it is not usable until
its route closes on the bank.
