=====================================================
Top runs 12 to 14: clock gate enables, channels, scan
=====================================================

Run 11's placement (-7.5 ps) was taken into the clock tree with the tree
scripts of runs 6 and 9 (run 12). Its repair stalled on the lane fronts'
head clock gates, which led to a trial of the head register without a gate
(run 13). That trial was withdrawn, and run 14 placed run 11's RTL again on
a floorplan whose channels keep their width and with a scan stitch that
gives every ``scan_out`` its own buffer. All timing is on the MA macros'
typical view and the bank's Liberty model, and is an estimate.

1. Run 12: clock tree of run 11's placement, stopped
=====================================================

The tree was built as in run 9. Before repair, the register clock pins
arrived between 634 and 805 ps at the slow corner (mean 675 to 698 ps by
group), and the banks' registers within 2 ps of the fan-out registers'
mean. The worst paths ran into the copies of the lane fronts' head clock
gates, whose clock pins arrive at the leaf drivers' level, 150 ps before the
registers that launch their enables::

    Startpoint: u_lane_front_1/head_valid$_SDFFE_PN0P_
    Endpoint: u_lane_front_1/u_head_gate/u_icg_4
      723.7  clock network delay (propagated), launch
      572.8  clock network delay (propagated), capture at the gate
      -88.8  library setup time
    -1099.9  slack (VIOLATED), before repair

The enable ``head_fill`` follows ``head_pop``, which the scheduler decides
in the same cycle from the head, and it drives about 25 gate copies of
each lane's head register. The repair reached -188.3 ps on those gates
(TNS -101,338 ps) and then stayed there for 200 iterations::

     650* | ... | -188.302 |  -101338.0 |   -16262.3 |    320 | u_lane_front_1/u_head_gate/u_icg_4/ENA

It was stopped, since it was no longer converging.

2. Run 13: head register on an enable mux, withdrawn
====================================================

The head register was given a plain enable with reset priority, so that
synthesis keeps its mux and no gate. At placement this made things worse,
because the late ``head_fill`` then drives about 110 mux selects in each
lane::

    worst slack max -79.4
    tns max -10531.6

The change was reverted. The gate's enable needs a head structure that
takes ``head_pop`` off every wide enable (for example a second head entry
loaded a cycle ahead, with ``head_pop`` choosing between two registers at
the output), which is not yet designed.

3. Run 14: channels and scan outputs
====================================

``place_macro`` rounds each bank row onto the routing tracks on its own.
In run 3 that moved row 2 up by 0.108 um and row 3 down by 0.036 um and
left channel 2 at 12.144 um, over the limit of 12 um (own checks run 1).
The floorplan now moves a bank up in steps of 6 nm until the channel above
it is no wider than 12 um::

    Floorplan: u_bank_2 at y 405.120 um, channel above 11.952 um
    Floorplan: u_bank_4 at y 205.248 um, channel above 11.952 um
    Floorplan: u_bank_6 at y 5.376 um, channel above 11.952 um

The scan stitch moved each ``scan_out`` port onto its chain's end, but the
old port net kept the port's name while it stayed in the chain between a
bank and the spine's flops. ``write_verilog`` then wrote two drivers on
each of ``scan_out[0]`` to ``[7]``, and the scan flush failed on eight of
nine chains of the written netlist (scan flush run 1). The old net is now
renamed, and each chain reaches its port through a buffer of its own, as
the bank's chains do.

4. Results
==========

The placements are compared below. Setup is at the slow corner and hold
at the fast corner, both from ``make top-timing`` (ideal clocks).

====================  =============  =============  =============
Figure                Run 11         Run 13         Run 14
====================  =============  =============  =============
WNS func              -7.5 ps        -79.4 ps       -26.6 ps
TNS func              -45.6 ps       -10,531.6 ps   -163.5 ps
Hold WNS func         -6.9 ps        -6.4 ps        -8.9 ps
WNS shift             -2.0 ps        -79.4 ps       -7.4 ps
Hold WNS shift        +13.6 ps       +13.9 ps       +14.0 ps
Standard cells        40,416         40,963         40,425
Cell area             8,231.7 um2    8,289.1 um2    8,230.2 um2
SLVT                  20.9%          22.7%          20.9%
====================  =============  =============  =============

Runs 11 and 14 place one RTL, and their worst paths lie 19 ps apart, within
the spread between two placements of one netlist that top run 3 saw. Run
14's worst paths run from the indirect engine's lane select, which drives
the select of the MA write data for all four lanes through a chain of
buffers (-26.6 ps, about 20 endpoints), and into the scheduler's
configuration valid (-7.4 ps). The planned fix is a copy of the lane select
register for each group of the write data.

The checks of run 14's placed database::

    make top-check                      PASS in func and shift mode
    make own-channel-widths (placed)    PASS  widest plain channel 11.952 um of 18 (at most 12.0 um)
    make own-slvt-share (placed)        PASS  SLVT 29237 of 180649 cells, 16.2% (at most 28.0%)
    scripts/scan_flush.sh top 3_place   SCAN FLUSH PASS top: 9 chains, netlist build/scan_flush/top/cfm_top_3_place.v

The scan flush read the netlist as written, with no renaming. Chains 0 to
7 hold 5,098 to 5,103 flops (four bank chains of 980 or 981 and 1,178 or
1,179 spine flops), and chain 8 holds 376.

Global routing of run 14's placed database (``make top-congestion
TOP_ROUTE_STAGE=3_place TOP_CONGESTION_ITERATIONS=0``) overflows as run 3
did, by 418,946 tracks against 373,669, with 81,057 of the listed overflow
vertical in the spine and none in the channels or strips (design review
DR-20)::

    M3             2017528        947776           46.98%             0 / 76 / 200780
    M5             1530226        601513           39.31%             0 / 39 / 89614
    Total          8736209       2552333           29.22%            17 / 131 / 418946

5. Not checked
==============

Run 14 was not taken into the clock tree, so the head clock gates' enables
of run 12 are still open on it. The scan flush has not run on a netlist
after the tree or routing, and not in four states at the top.
