=====================================
Bank runs 10 to 12: routing to GDS
=====================================

The bank was routed on M2 to M6 with the flow's global router (layer
adjustment 0.25), its repair with global-route parasitics, the detailed
router, antenna repair, row fill and the final stage. Global routing met
timing with no overflow in every run, so each detailed route was started.
The first two detailed routes failed at the macros' pins, both times for
the same cause: where the macros stood, their M4 pins missed the M4 track
grid.

1. Run 10: open pin on the north session macro
==============================================

The router warned on every pin of the two north macros and stopped after
its first pass::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_cnt_sram_0/u_macro/rd_out[0]
    Error: ses_rdata\[5\] 1 pin not visited #guides = 41
    [ERROR DRT-0206] checkConnectivity error.

406 warnings named the north macros and none the south ones. The macros'
pins stand 288 nm apart, 60 nm above each macro's lower edge, and the M4
tracks are at 12 nm plus multiples of 48 nm. The north macros stand flush
with the top of the core, whose height (183.06 um) put them at another
phase of the track pitch than the south ones. The outline script now makes
the core height a multiple of eight rows (2.16 um), so that both ends share
one phase.

2. Run 11: shorts at every macro edge
=====================================

The next route ran, but stayed near a hundred violations, all on M4 at the
macros' pin edges (x 55.42 um on the counter column, x 17.8 um on the
session macros)::

    [INFO DRT-0199]   Number of violations = 100.
    Viol/Layer          M4     M5
    Metal Spacing       22      0
    Short               74      3
    violation type: Short
    	srcs: inst:u_cnt_sram_1/u_macro net:write_cnt_data\[16\]
    	bbox = (55.4240, 45.0240) - (55.4270, 45.0480) on Layer M4

With the core edge at 1.08 um, every pin centre fell exactly between two
tracks, so the router reached each pin with a jog that touched the macro's
M4 obstruction. It was stopped after 19 passes. The core now starts at
2.16 um, a multiple of both the 48 nm pitch and two rows, which puts every
pin of every macro on a track while the macros stay flush with the core.
The die grows to 75.4 x 187.9 um.

3. Run 12: routed and finished
==============================

The detailed router ended clean after four passes::

    [INFO DRT-0199]   Number of violations = 5784.
    [INFO DRT-0199]   Number of violations = 656.
    [INFO DRT-0199]   Number of violations = 395.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.

The global router's overflow by channel is given below, from ``make
bank-congestion``, which routes the database again and places each cell
that the router reports over capacity. The script was also run once with a
layer adjustment of 0.85, where it placed 62,761 tracks of overflow in
20,000 cells, so it can fail.

==============  ==========  =====  ========
Channel         Direction   Cells  Overflow
==============  ==========  =====  ========
north channel   both        0      0
logic column    both        0      0
south channel   both        0      0
macros, edges   both        0      0
==============  ==========  =====  ========

The figures of each stage are given below. Setup is at SS in ``func`` mode
and hold at FF. Placement and the clock tree use placement parasitics,
global routing uses its own estimate, and the final stage uses the
extracted SPEF. All rest on the macros' typical view.

========================  =========  ==========  ============  =========
Figure                    Placed     Clock tree  Global route  Final
========================  =========  ==========  ============  =========
Setup WNS, func           +30.3 ps   +9.0 ps     +2.3 ps       +41.6 ps
Setup WNS, shift          +30.3 ps   +7.4 ps     +2.3 ps       +31.5 ps
Setup TNS                 0          0           0             0
Hold WNS, FF              -8.3 ps    +9.9 ps     +10.0 ps      +6.2 ps
Standard cells (no taps)  14,293     17,368      17,451        17,451
Cell area                 2,396 um2  2,681 um2   2,689 um2     2,689 um2
Overflow                  --         --          0             --
Router violations         --         --          --            0
========================  =========  ==========  ============  =========

The rows are filled with plain fillers of each threshold voltage. The
platform's fill list also holds decap cells, which can break spacing to
wires when put in after routing, so the bank's list replaces it. The first
fill with LVT fillers alone stopped (``DPL-0050 No fillers found for
RVTN``), since the filler placement keeps implants apart.

The core is 71.1 x 183.6 um and 53.3% used on the final database. Hold
repair added 2,721 buffers after the tree and 75 more at global routing.
The detailed route took 12 minutes on six threads, with 9.4 GB at its peak.
The flow's own static drop on the final database, fed at all M6 straps, was
0.67% on VDD and 0.57% on VSS.

Clock wires were estimated as M5. The routed tree has 1.6 mm of its clock
wire on M4 and 0.8 mm on M5, and 8.3 mm on M2 and M3 in the short leaf
nets. The extracted mean latency at SS (205 ps) came 20 ps under the
estimate after the tree.

4. Not checked
==============

The ASAP7 LEF has no antenna rules, so antenna repair ran and found
nothing. The flow's own DRC (KLayout) was not run here; sign-off ran the
deck on the GDS (run 13).
