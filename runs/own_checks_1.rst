==========================================
Own checks run 1: sign-off scripts written
==========================================

``make signoff`` builds the bank to GDS and views, runs ``signoff`` on it,
builds the top to GDS, runs ``signoff`` on the top, and then runs the
project's own checks of what ``signoff`` does not measure. Every step runs
even when an earlier one fails, each step adds a line with its verdict and
figure to ``build/own_checks/signoff_summary.txt``, and the target fails if
any line says FAIL. A ``signoff`` verdict other than SIGNOFF PASS counts as
a failure there. Each own check also has a target of its own.

The top had been placed but not routed when the scripts were written, so
every check of the top in this run reads the placed top (top run 3,
``3_place.odb``), and the flat timing reads it as a netlist written by
OpenROAD, without top parasitics. The bank's figures come from its
signed-off build (bank run 15).

1. Checks
=========

The checks are listed below with their scripts and limits. Those of the
top read the final database by default.

=========================  ========================  ==============================  ==============================
Target                     Script                    Reads                           Fails on
=========================  ========================  ==============================  ==============================
``own-flat-timing``        ``flat_timing.tcl``       Both levels' final netlists     Any negative setup or hold
                                                     and parasitics, each mode and   slack, an unread file, a
                                                     corner                          missing clock, any loaded net
                                                                                     without parasitics
``own-boundary-skew``      ``boundary_skew.tcl``     The same, ``func`` at both      A bank whose port registers
                                                     corners                         are more than 8 ps from the
                                                                                     spine's
``own-slvt-share``         ``slvt_share.tcl``        Final top and bank databases    SLVT over 28% of cells
``own-channel-widths``     ``channel_widths.tcl``    Final top database              A plain channel over 12 um
``own-bank-utilization``   ``bank_utilization.tcl``  Bank's placed database          Outside 52% +/- 0.65
``own-bank-latency``       ``bank_latency.py``       The top's bench log of          A bank missing, any spread
                                                     ``test=latency``                between banks, a latency over
                                                                                     13
=========================  ========================  ==============================  ==============================

The scan shift simulation (``scripts/scan_flush.sh``, for each level) and
the four-state run (``scripts/fourstate.sh``) are steps of ``make signoff``
too.

No SDC of the project limits the slew on clock paths
(``set_max_transition -clock_path``), so no clock slew script is written.

2. Flat timing
==============

Each session of ``sta`` reads the platform's Liberty of one corner (the
flow's ``WC_NLDM_LIB_FILES`` at slow, ``BC_NLDM_LIB_FILES`` at fast) and the
SRAMs' typical view, the top's netlist and the bank's, so that the eight
bank instances are linked as the bank's own netlist and not as black boxes.
It then reads the top's parasitics and the bank's once for each instance
(``read_spef -path u_bank_N``), and the top's SDC of the mode. The bank's
netlist and parasitics are those of its ``signoff`` run
(``layout/final.v``, ``parasitics/SS.spef`` at slow and ``FF.spef`` at
fast), so the bank is timed on the extraction that signed it off. Those of
the top are taken from its ``signoff`` run in the same way.

The top's SDC derates only the spine's MA macros by 10%. The banks' session
macros have a typical view only too, so the script gives them the bank
SDC's 10%. A driver whose net has no load (the lane data bits that the
spine does not read) needs no parasitics, and no other driver may be left
without them.

Read alone with its own SDC, the bank gives the slack of its sign-off run
in ``func`` mode (+35.8 ps setup at slow, +7.3 ps hold at fast), which
shows that its netlist, parasitics and constraints are read whole. The
four sessions gave the figures below.

======  ======  ===========  =========
Mode    Corner  Setup WNS    Hold WNS
======  ======  ===========  =========
func    slow    +35.8 ps     +24.2 ps
func    fast    +229.1 ps    +7.3 ps
shift   slow    +35.8 ps     +31.3 ps
shift   fast    +240.6 ps    +7.2 ps
======  ======  ===========  =========

On the placed top, with ideal clocks and no top parasitics, every session
fails, as it must::

    flat-timing-func-slow   FAIL  func/slow setup WNS 81.5 TNS 0.0, hold WNS -10.5 TNS -10.5, 45404 drivers not annotated
    flat-timing-func-fast   FAIL  func/fast setup WNS 331.4 TNS 0.0, hold WNS -13.9 TNS -1955.0, 45404 drivers not annotated
    flat-timing-shift-slow  FAIL  shift/slow setup WNS 81.5 TNS 0.0, hold WNS 27.4 TNS 0.0, 45404 drivers not annotated
    flat-timing-shift-fast  FAIL  shift/fast setup WNS 366.6 TNS 0.0, hold WNS 3.1 TNS 0.0, 45404 drivers not annotated

The hold misses are at the AXI4-Lite input registers and, at fast, the MA
macros' write data pins, before any hold repair. The setup slack is
optimistic without wires. As a trial of
the joint between the levels, the same session with the placer's estimate
of the top's parasitics gave -141.5 ps of setup at slow, the flow's own
figure of top run 3, and annotated every net across the bank boundary. It
left 16 drivers partly annotated, all on the top's scan outputs (section
9).

In the flat session the SDC's ``at_mean_arrival`` takes the mean over the
registers of both levels, so the lane port budgets count from a different
reference than in the top's own ``signoff`` run, where the banks are
Liberty models.

3. Clock skew at the bank boundary
==================================

For each bank the script collects the spine registers that drive its
request and indirect inputs (the fan-out registers) or take its response
and defect outputs (the return registers), and the bank's registers behind
those ports. Clock, reset and scan ports are left out. The skew is the mean
clock arrival at the bank's registers less that at the spine's, each
arrival midway between early and late as the port budgets count it.

The limit is 8 ps either way. Both levels close their side of a bank port
from their own mean clock arrival, and the budgets (533 ps on the top's
side, 356 ps on the bank's) add up to the whole period. Each side takes
the full uncertainty, so a port path that meets both budgets keeps 27 ps
of setup and 8 ps of hold in flat timing, and an offset between the two
mean arrivals spends one of them. A bank has ports in both directions,
so the hold side binds each way.

On the placed top the clock reaches the spine's registers through one
unbuffered net, and the figures (-78.3 to -85.7 ps at slow, -22.6 to
-26.5 ps at fast) only show that the script finds 369 spine and 603 bank
registers for each bank.

4. SLVT share
=============

Cells are counted as the sign-off report counts ``placed_cells``: standard
cells of LEF class CORE, without taps, fill, decap or macros. The bank's
count (17,535) equals that figure of bank run 15. The top counts once and
the bank once for each of the eight instances::

    top     43192 cells,   9018 SLVT (20.9%)
    bank    17535 cells,   2600 SLVT (14.8%), 8 instances
    RESULT PASS SLVT 29818 of 183472 cells, 16.3% (at most 28.0%)

5. Channel widths
=================

The plain channels are those between bank rows, any gap between a bank
and the spine's edge (the inner edge of its column), and the gaps between
the MA macros and the bank column beside them. The spine is reported but
not judged. On the placed top the channels between rows 2 and 3 are
over the limit::

    channel 0 east                  11.952 um
    channel 1 east                  11.952 um
    channel 2 east                  12.144 um
    MA at y 413.088 to east banks    3.000 um
    spine                           48.000 um, not a plain channel
    RESULT FAIL widest plain channel 12.144 um of 18 (at most 12.0 um)

The floorplan asks for 12 um channels, and the banks land on a 0.048 um
grid when placed: row 2 moved up by 0.108 um and row 3 down by 0.036 um.
Channels drawn slightly under 12 um, with each row's place rounded on that
grid, would meet the limit.

6. Bank utilization
===================

Utilization is standard cells, taps and macros over the core, on the
bank's placed database before the clock tree. The outline script rounds
the core up to whole sites across and to groups of eight rows up. One
group of rows (2.16 um of 183.6 um) moves utilization by 0.61 points at
52%, and one site column (0.054 um of 71.064 um) by 0.04 points, so an
outline aimed at 52% can land 0.65 points away from it. That is the band::

    standard cells    2396.0 um2
    taps                54.8 um2
    macros            4213.4 um2
    core             13047.4 um2 (71.064 x 183.600 um)
    RESULT FAIL utilization 51.08% (52.0% +/- 0.65)

The bank is 0.27 points below the band. The core height was rounded up by
most of a group of rows, and placement used less than the 5% repair
allowance that the outline sized for.

7. Bank latency
===============

``bank_latency.py`` reads the bench's ``test=latency`` log and writes a
table of every bank's latency at each of the 128 arrival phases to
``build/own_checks/latency/bank_latency.rst``, with a copy in
``runs/bank_latency.rst`` for the hand-off. In this run the log came from
``signoff run signoff/cfm_top.toml --only lock,design,bench`` on the
current RTL. Every bank answers in 10 cycles at 125 phases and 11 at
phases 63, 65 and 67, the sweeper's slots, with no difference between
banks::

    RESULT PASS latency 10 to 11 cycles in 8 banks, spread 0

The committed table was made again from the bench on the RTL of top run 11,
whose MA entry stage adds a cycle: every bank answers in 11 cycles, and in
12 at phases 62, 64 and 66, with no difference between banks::

    bank-latency                 PASS  latency 11 to 12 cycles in 8 banks, spread 0

8. Preview after the top's clock tree
=====================================

The top's clock tree database (``4_cts.odb``) appeared during this run, as
a stage of a top build still in progress. It was written out as a netlist
with the placer's estimate of its parasitics, and the checks of the top
were run on it as a preview. The table below sets it beside the placed top.

==================================  ====================  ======================
Figure                              Placed top (run 3)    After the clock tree
==================================  ====================  ======================
Setup WNS, ``func``, slow           +81.5 ps (no wires)   -199.5 ps (estimate)
Hold WNS, ``func``, slow and fast   -10.5 and -13.9 ps    -36.4 and -22.7 ps
Worst boundary skew, slow           no tree               +80.9 ps (``u_bank_6``)
Worst boundary skew, fast           no tree               +75.7 ps (``u_bank_6``)
SLVT share                          16.3%                 15.4%
Widest plain channel                12.144 um             12.144 um
==================================  ====================  ======================

The banks of row 3 (``u_bank_6`` and ``u_bank_7``) are clocked 68 to 81 ps
after the spine registers that face them, and those of row 2 39 to 51 ps
before them, against a limit of 8 ps::

    u_bank_4   369 spine registers   644.4 ps (610.0 to 727.8),  603 bank registers   593.3 ps (574.1 to 610.5), skew  -51.1 ps
    u_bank_6   369 spine registers   623.7 ps (565.4 to 641.3),  603 bank registers   704.6 ps (685.4 to 721.8), skew  +80.9 ps

Such an offset takes hold margin from the request paths of row 3 and setup
margin from its response paths. The worst hold paths of the preview end at
the crossbar's scan inputs on the nets described in section 9.

9. Found on the way
====================

In the placed top, each ``scan_out`` port sits on the net of its chain's
last flop, and the port's output buffer (``output1105`` to ``output1112``)
drives a net that has kept the port's name. The database is consistent,
but written as Verilog such a net is the port itself, so the port has two
drivers in the netlist (``assign scan_out[3] = \u_fanout_0/_008_`` beside
``output1108 (.Y(scan_out[3]))``). It must be checked again in the final
netlist, which gate simulation and flat timing read.

10. Seen to fail
================

Each check was run on a bad input, as listed below, and failed.

========================  ===============================================  =========================================
Check                     Input                                            Outcome
========================  ===============================================  =========================================
``flat_timing.tcl``       The placed top (no top parasitics)               FAIL, 45,404 drivers not annotated,
                                                                           hold -10.5 ps
``flat_timing.tcl``       The bank with an SDC without its clock           FAIL, clock clk is missing, 3,927
                                                                           register clock pins have no clock
``flat_timing.tcl``       The top without the bank's netlist               FAIL, cell cfm_bank has no Liberty
``flat_timing.tcl``       A bank SPEF that does not exist                  FAIL, cannot read the file, no result
``boundary_skew.tcl``     The placed top, without a clock tree             FAIL, -85.7 ps at slow
``slvt_share.tcl``        A limit of 10%                                   FAIL, 16.3%
``slvt_share.tcl``        The bank's database as the top                   FAIL, the top holds 0 banks
``slvt_share.tcl``        A final top database that does not exist         FAIL, cannot read the file
``channel_widths.tcl``    The placed top                                   FAIL, 12.144 um
``channel_widths.tcl``    The bank's database as the top                   FAIL, bank u_bank_0 is missing
``bank_utilization.tcl``  The placed bank                                  FAIL, 51.08% (passes at a target of 51%)
``bank_latency.py``       The log without bank 5                           FAIL, no latency for bank 5
``bank_latency.py``       Bank 3 at 11 cycles at one more phase            FAIL, spread 1
``bank_latency.py``       Bank 7 at 14 cycles at phase 63                  FAIL, latency 14, spread 3
``record_check.sh``       The summary of this run                          Exits 1, lists the failed checks
========================  ===============================================  =========================================

11. Not checked
===============

The top's final database did not exist during this run, so flat timing,
skew, SLVT share and channel widths have not been judged on it, and
``make signoff`` has not run from end to end. A second build of the top's
clock tree database gave the same preview figures as the first. The scan shift simulation and
the four-state run were wired into ``make signoff`` but not run here. The
misses above stand in ``signoff/pending`` under the checks' names.
