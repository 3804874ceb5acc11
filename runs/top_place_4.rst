=================================================
Top runs 15 to 19: routing room in the spine
=================================================

Top run 14 placed within the period but overflowed at global route by
418,946 tracks, most of them vertical in the spine's middle band, where the
four MA macros block M1 to M4 over 33 of the spine's 48 um (design review
DR-20). Runs 15 to 19 change the RTL where the clock tree and placement
asked for it, widen the spine and move the registers and buffers that fixed
the routes. Every congestion figure below is the router's first pass on
the placed database (``make top-congestion TOP_ROUTE_STAGE=3_place
TOP_CONGESTION_ITERATIONS=0``). The listed overflow counts at most 20,000
routing cells, so it is a lower bound where the list is full.

.. image:: cfm_top_placed.png
   :width: 160

The picture shows run 19's placement density over the banks and the MA
macros, on the 72 um spine. The crossbar and scheduler fill the spine
between the MA macros, and the row registers stand in strips beside each
bank's pins.

1. RTL
======

Three spine changes were made before run 15, each for a path of an earlier
run. Bench, coverage and mutants were run again on them (``signoff run
signoff/cfm_top.toml --only lock,design,bench,coverage,mutants``) with the
figures unchanged (3,057 and 492 descriptors per 1,000 cycles, latency 12,
spread 0), 100% of lines, 98.4% of branches, and 29 of 30 and 18 of 20
mutants caught.

* The lane front's head is two registers with a current pointer. A pop now
  turns the pointer and clears a valid flag, so the scheduler's late
  ``head_pop`` no longer reaches the head's clock gate enable, which missed
  by 188 ps after the tree in top run 12.
* The indirect engine picks the MA row with a one-hot copy of the lane for
  each 32-bit word (-26.6 ps placed in top run 14 on the binary select).
* Synthesis keeps flops named ``*_copy_q`` apart. It had merged the
  crossbar's copies of each lane's select into one for all four groups (48
  of 192 flops were left).

The new survivor (No. 28, the late-slot compare of ``cfm_bank_issue`` with
one constant bit inverted) is of the kind that bench mutants run 2 argues
cannot be reached from the top's ports. The argument has not been repeated
for it.

2. Causes and fixes
===================

Run 15 widened the spine from 48 to 72 um and put every lane output
register at the middle channel's mouth. With the outputs split over the
three channels by pin place, each bank's return data ran both north and
south, and about 1,000 crossbar nets crossed the middle band (top run 14).
The overflow fell to 140,497 tracks, and most of what was left lay in one
column of routing cells at each bank's pin edge, with a usage of about 73
against a capacity of 14 and 1::

    83.22 um   12,223 over   (capacity 14, usage 73 to 75)
    155.04 um  16,787 over   (capacity 1, usage 71 to 72)

The top drives the four request ports of a bank from one register a bit.
With the bank's pins grouped by lane, each such net's four pins stood up to
36 um apart along the edge, and the Steiner trunk joining them ran in that
column. The bank's request pins are now interleaved bit by bit (bank run
18), and every register that a bank pin reaches stands level with the mean
of its pins. Run 16 placed this with an abstract written from the bank's
floorplan, and run 17 with the routed bank's views, to the same result.
The edge columns cleared and the overflow fell to 104,034.

What was left crossed the banks horizontally, where the top has no
horizontal layer (12,958 listed in 9,843 cells). About 650 lane nets ran
straight over a bank from a pin level with it: the port buffers stood by
their pins, and global placement had pulled 682 cells of the lane fronts'
first stages out into the strips or over the banks. Run 18 moved every cell
in a strip into the spine at its own height, port buffers included, which
made the port nets themselves straight runs over the banks (142,961). Run
19 puts each lane port buffer in the strip and first 12 um of its channel,
so that both of its nets have a free L-shaped route, and moves every other
cell in a strip or over a bank to the mean place of its neighbours and then
into the spine.

The crossbar's 5,200 cells had packed between the southern MA macros at the
placement density of 0.55, and their wires overflowed the vertical tracks
there by about 18,000. Run 19 places at a density of 0.40, since the
spine's cells fill about a fifth of its free area.

3. Results
==========

The placed runs are compared below. Timing is ``make top-timing`` (ideal
clocks, setup at SS and hold at FF, on the bank's views and the MA macros'
typical view).

======================  ============  ============  ============  ============  ============
Figure                  Run 15        Run 17        Run 18        Run 19        Run 14
======================  ============  ============  ============  ============  ============
Spine width             72 um         72 um         72 um         72 um         48 um
Bank pins               by lane       by bit        by bit        by bit        by lane
Setup WNS func          -1.5 ps       -1.1 ps       --            -1.8 ps       -26.6 ps
Hold WNS func           -8.9 ps       -8.8 ps       --            -8.7 ps       -8.9 ps
Standard cells          40,517        41,124        --            40,136        40,425
Overflow, total         140,497       104,034       142,961       29,820        418,946
Listed, spine vertical  51,886        15,028        32,317        20,125        81,057
Listed, over banks      12,672        12,958        12,824        5,227         13,875
======================  ============  ============  ============  ============  ============

Run 19's 13,000 listed cells lie mostly between the southern MA macros
(y 325 to 400 um), where the crossbar stands, and 41 nets still cross a
bank, between repair or scan enable buffers that legalization had put in
a strip. The cells over capacity there are over by one to five tracks of 27
(4,597 of them by up to 2 and 2,234 by 3 to 5). The global route therefore
keeps a sixth of each vertical layer in reserve in place of the platform's
quarter (``flow/top_fastroute.tcl``, sourced by the global route hook and
by the congestion report). On run 19's placement that gave::

    M3             2892732        978782           33.84%             0 / 29 / 3499
    M5             2231859        572511           25.65%             1 / 13 / 1465
    Total         12109062       2477209           20.46%            21 / 53 / 15265

and the global route gets 50 extra iterations in place of 30. On run 16's
placement, with 104,034 over at the first pass, 50 iterations left 2,351
(96 minutes).

4. Not checked
==============

Run 16 used the old bank views with an abstract from the bank's
floorplan, and its database was used only for the congestion figures. Run
18 was not timed. No congestion figure here comes from the router's extra
iterations.
