==================================
Top run 7: global route, stopped
==================================

The top of run 6 (clock tree, ``4_cts.odb``, 56,657 standard cells) was routed
globally on M2 to M7 (``make top-grt``). The flow's router ran its pin
access (352 s) and its first routing, found overflow and began its extra
iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 6/30

The run was stopped during the sixth iteration, about 1.5 minutes each,
since the overflow was far too large to be worked off. After five
iterations the router still listed its maximum of 20,000 overflowing cells,
with a total of at least 52,995 tracks. Detailed routing was therefore not
started, and no GDS was made.

1. Congestion by part of the floorplan
======================================

``make top-congestion`` routes a database again with the flow's layer
settings and puts each overflowing cell in the part of the floorplan that
holds it. Both runs below stop after the first routing
(``TOP_CONGESTION_ITERATIONS=0``). The router's totals by layer are its
own, and the parts count only the 20,000 cells that it lists, so they are
lower bounds.

The router's final report, placed database (run 3) and tree (run 6)::

    Layer   Resource   Demand  Usage (%)  Max H / Max V / Total Overflow
    M3       2014472   916892    45.52%       1 / 69 / 197487     (run 3)
    M5       1527950   588741    38.53%       0 / 37 / 84413      (run 3)
    Total    8731220  2463661    28.22%      18 / 125 / 373669    (run 3)
    M3       2014472   992244    49.26%       2 / 67 / 247467     (run 6)
    M5       1527950   614488    40.22%       1 / 38 / 101170     (run 6)
    Total    8730208  2667195    30.55%      31 / 121 / 462816    (run 6)

The listed overflow by part is given below.

=============  ==================  ==================  ==================  ==================
Part           Run 3 horizontal    Run 3 vertical      Run 6 horizontal    Run 6 vertical
=============  ==================  ==================  ==================  ==================
Spine          409 (221 cells)     81,120 (7,995)      1,398 (486)         76,088 (6,783)
Channel 0      0                   0                   0                   0
Channel 1      0                   0                   833 (152)           0
Channel 2      0                   0                   0                   0
West strip     0                   0                   0                   0
East strip     0                   0                   0                   0
Banks, ends    12,278 (9,779)      3,223 (2,005)       12,357 (9,362)      5,062 (3,217)
=============  ==================  ==================  ==================  ==================

A longer attempt on the same database (``TOP_CONGESTION_ITERATIONS=10``)
did not end either. After each round of ten extra iterations the router
took the non-default rule off one clock net and began ten more::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net35484
    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

It was stopped after 32 minutes, in its third round, without a final
figure. Run 9's clock tree database is identical to run 6's, so all of the
above holds for it.

2. Diagnosis
============

The placed database already overflows by 373,669 tracks, so the cause lies
in the floorplan and placement, and the tree and its 10,895 hold buffers
add a quarter to it. The spine's vertical overflow lies between y 300 and
500 um, where the four MA macros stand (301 to 497 um), and peaks 20 to
28 um from the spine's west edge, in the 8.6 um corridor between the two
macro columns. The macros block M1 to M4, so M3 remains only in that
corridor and in the 3 um gaps beside the banks. From the placed database,
2,125 nets cross the line y = 350 um and 1,984 cross y = 450 um, against
about 2,150 vertical tracks that the spine offers there on M3, M5 and M7
before the router's derating of 26 to 32%. The lane fronts, scheduler and
crossbar, which the placement gathers around the macros, and the fan-out
and return buses of all four rows meet there.

The horizontal overflow over the banks lies in cells of no horizontal
capacity: the banks leave the top M7 alone, which is vertical. The first
routing runs spine nets over the banks to avoid the spine, and runs nets
between the spine and the outer strips' port buffers straight across
them. The vertical M7 over the banks (about 1,180 tracks per bank column)
is reachable only from the channels, and the first routing does not use
it.

3. Fixes
========

Placement and floorplan, which this run leaves unchanged:

* Give the spine's middle band vertical room. The four MA macros take 33
  of the spine's 48 um over 196 um of height and leave M3 only in an 8.6 um
  corridor. Either the spine widens by that much over the band, or the
  macros move out of it, for example one pair into each half of the spine
  beside rows 0 and 3, which the placement left nearly empty.
* Keep the lane fronts, scheduler and crossbar from gathering in the band
  between the macros, by a guide or a placement blockage over the
  corridor, so that their pins do not take its M2 and M3.
* Let the fan-out and return buses of rows 0 and 3 use the M7 over the
  banks, which is free and reachable from the channels, for example with
  routing guides set before the rest.

In the later stages: fewer hold buffers (section 4 of the clock tree
record) and no port buffers in the strips in front of the banks would
relieve the crossings over the banks, but not the spine.

4. Not done
===========

No detailed route, antenna repair, fill, final report or GDS exists for the
top. The hooks for those stages (``flow/top_grt.tcl``,
``flow/top_final.tcl``, the fill settings) are untested. The lane port
slack of the routed top could not be measured. That of the placed and the
clock tree databases is in the sign-off record.
