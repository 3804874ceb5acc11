==================================================================
Top run 30: lane inputs through the nearest channel, port clocks
==================================================================

Top run 28 missed setup at sign-off by 90.9 ps on a lane input port
(``lane1_req_data[62]`` into ``u_lane_front_1/e0_lm[6]``), with sign-off's
clocks check failing on nine of the lane front ends' input registers, 48.1
ps before the mean arrival (top route record 10). Run 29, run 28's
placement with the fixed clusters, read -47.5 ps at SS on its global route
and was not routed. This record holds the diagnosis of both on run 29's
databases, the fixes, bank run 20's sign-off at the landing commit, and
top run 30. Studies ran in OpenROAD sessions of their own at one corner
(``CORNERS=slow`` or ``CORNERS=fast``), on run 29's databases (flow
49550e2) unless they say otherwise.

1. Bank run 20 at the landing commit
====================================

The top's ``levels`` check failed on run 28 because bank run 20's sign-off
predated the defect unit's RTL change (13f8787): the bank is tested where
it stands, by the top's bench, so the defect unit is among the files of
the bank's bench. The bank's own RTL, configuration and scripts did not
change after bank run 20 (``git diff b49b0d3`` on them shows only the plan
check's early view), so its results were signed off again, unchanged, in
a work tree at b8c84db, bench included (``signoff run
signoff/cfm_bank.toml -j 6``, 07:00 to 07:11 UTC)::

    SIGNOFF PASS cfm_bank: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with the figures of bank run 20 (setup +13.2 ps, hold +11.3 ps, die area
13,560 um2). ``lock`` passes there, in the work folder. The top's
``levels`` check, run alone on top run 28's layout against that report
(``signoff run signoff/cfm_top.toml --only lock,levels``), then passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 28 s

2. The southern lanes' inputs
=============================

The lane pins take the middle third of each long edge in the neighbor's
order: lane 0 (east) and lane 2 (west) north of the middle, lanes 1 and 3
south of it, each lane's request pins above its response pins. The strips
beside the bank columns have no rows, so each lane pin reaches the spine
through a channel, and its port buffer stands at that channel's outer end
(``flow/top_guides.tcl``). Every output took the middle channel; the
northern lanes' request inputs took channel 0 and the southern lanes'
channel 2. On the 1:4 outline, the southern lanes' request pins (y 377 to
430 um) stand 6 to 60 um north of the middle channel and 150 to 210 um
north of channel 2.

On run 29's global route, each lane request input's first load and the
setup slack through it at SS::

    lanes   first load               inputs   slack min   mean    slew at the load
    0, 2    port buffer              82, 82    +26.4     +177      138 to 144 ps
    1, 3    port buffer              13, 10   +100.2     +133      260 ps
    1, 3    repair's wire buffer     69, 72    -23.3      +31 to +43

On the long strip wires to channel 2 the repairs had put wire buffers; with
no rows in the strip, legalization took them into the middle channel's
outer end and the spine, so that the nets ran from the pin into the spine,
back to channel 2's outer end and into the spine again. On run 28 at
sign-off the worst such input, ``lane1_req_data[62]``, took 466 ps from
its port to its register: 166 ps at the port into 62 fF, 103 ps in a wire
buffer in the spine at (121, 323) um, 163 ps in its port buffer at channel
2's outer end (217, 222) um, and 33 ps of wire back into the spine. The 23
southern inputs left unbuffered had the margin but 260 ps of slew at the
port buffer, near the 320 ps limit, on the full strip.

The southern lanes' request inputs now take the middle channel, as their
``req_valid`` already did (commit 0df34fc). The guides of run 29's global
route cross each half of the middle channel about 135 times (counted at x
= 35 and 185 um on ``route.guide``), and channel 2 about 125 times, so the
97 inputs a side fit.

3. Port registers' clocks
=========================

Sign-off holds every register on a port path within 5% of the period
(44.5 ps) of its clock's mean arrival, at every corner, and the port
budgets count from that mean. ``flow/top_port_clocks.tcl`` measures each
leaf driver's port registers (those that capture from a lane or scan input
and those that launch onto an output, 856 on clk, the count sign-off
reports) at the slow corner, midway between early and late, as sign-off
does. On run 29's tree, on placement parasitics:

- earliest: ``u_lane_front_3/_3322_`` (a lane front end's input clock gate),
  -33.0 ps; then a leaf buffer and another input clock gate, -29.0 and
  -27.6 ps;
- latest: ``clkleaf_131``, three defect interrupt registers that feed the
  AXI read data, +66.7 ps; ``clkleaf_132`` +35.2 ps; the crossbar's
  ``_10528__7`` gate, +27.0 ps.

A leaf driver with a port register over 25 ps late moves its clock input
up the tree a level at a time, at most three, while that makes its latest
port register earlier and its earliest no more than 25 ps early; since a
raised driver loads the net above and can make its neighbours later, the
drivers are measured again after each round. One with a port register
over 15 ps early and none late gets a delay buffer (BUFx4) in front of its
clock input, a round at a time. Run on run 29's ``4_cts.odb`` in a study
session (122 s): five levels raised (``clkleaf_131`` two, ``clkleaf_132``,
``_133`` and ``_130`` one each), 18 delay buffers, and clk's port
registers from -33.0..+66.7 to -13.8..+26.1 ps; aclk's 43 port registers
stayed within -5.8..+16.0 ps. The stage runs it after the banks and aclk
are placed on the tree and before the repair (commit 3396e59).

4. Setup margin after the tree
==============================

Run 29's repair after the tree ended at +0.06 ps on placement parasitics,
its global route read -47.5 ps at SS (TNS -3,765 ps over about 240
endpoints, 121 of them in the scheduler), and on run 28 the spine's worst
internal paths lost about 40 ps more from the global route to sign-off's
extraction (scheduler to lane front ends: -77.8 ps at sign-off). The
repair after the tree now keeps a setup margin of 50 ps
(``CFM_CTS_SETUP_MARGIN``; the bank's repair keeps none).

5. Top run 30, stopped at global route
======================================

Run 30 was built in a clone at 0df34fc, from run 29's floorplan (the same
netlist and floorplan keys), on bank run 20's views; the port-clock step
(3396e59) was pulled in before its tree stage began. Placement ended at
+0.46 ps (552 endpoints repaired in part, 9,897 buffers from the design
repair). The tree check passed (102 leaves, the farthest 161.5 um from its
tree buffer), and the banks were placed within -8.0..+14.8 ps of their
spine registers at the slow corner and +1.0..+12.0 ps at the fast one.
The port-clock step raised five drivers and put nine delay buffers in,
and clk's 856 port registers went from -34.4..+39.2 to -14.9..+34.2 ps of
the mean; but two of the raises made lane front end 2's input gates
(``u_lane_front_2/_3322__3`` and ``__4``) 31 to 34 ps late, which they had
not been. The repair after the tree ended at +19.3 ps of setup against
its 50 ps margin (192 of 643 endpoints taken, 986 cells resized, 78
buffers) and -1.1 ps of hold after 2,015 hold buffers, in 27 minutes; the
stage took 61 minutes in all.

The global route then held 339 overflows through 23 extra iterations,
every one on ``lane2_req_data[37]`` and ``[38]``, in tiles with no
horizontal capacity over the west banks, and was stopped. The hold repair
had put 209 buffers on lane input pin nets, between the pin and the port
buffer, and legalization had taken some of them to the spine's west edge,
level with their pins::

    lane2_req_data[37]  pin (0.0, 558.5)
      hold48940  (75.7, 582.4)    spine edge
      hold40981  (9.5, 654.2)     channel 0, outer end
      input336   (18.7, 653.9)    port buffer
      hold40982  (75.7, 636.7)    spine edge
      u_lane_front_2/e0_seq[13]   (76.1, 619.1)

On run 30's placement every lane pin net (328 inputs, 520 outputs) was
still one wire from pin to port buffer. From the tree stage on, the flow
now marks those nets so that no repair buffers them (commit 65fd07c), and
the port-clock step keeps a move only where it lowers the sum of squares
of every port register's excess over the limits, not its own driver's
alone. On run 29's tree, the changed step raises three levels and puts 18
delay buffers in, for -13.4..+34.8 ps.

6. Top run 31
=============

Run 31 is run 30's placement with the tree stage of commit 65fd07c, in the
same clone and build folder (the clock tree key alone changed). The tree
and the banks' places came out as run 30's. The lane pin step kept 848
nets (328 inputs, 520 outputs) as one wire. The port-clock step kept none
of its three raises, since each left the whole no better, and put eight
delay buffers in front of early input gates, so clk's 856 port registers
went from -34.4..+39.2 to -12.2..+39.2 ps on placement parasitics. The
repair after the tree ended at +19.2 ps of setup (three endpoints short of
the 50 ps margin) and -12.5 ps of hold at a scan input
(``u_indirect/ma_wdata[93]/SI``), with 1,858 hold buffers against run
30's 2,015; the stage took 61 minutes. The global route had no overflow
after 12 extra iterations (18 minutes, 4.4 GB).

The global route was timed in sessions of its own at each corner
(``estimate_parasitics -global_routing``), with the port registers
measured as in section 3::

                                   run 29            run 31
    setup WNS, SS                 -47.5 ps          -11.9 ps
    setup TNS, SS                 -3,765 ps         -159.5 ps
    failing endpoints, SS         about 240         27
    hold WNS, FF                  -14.0 ps          -8.6 ps (1 endpoint)
    clk port registers, SS        -33.0..+66.7 ps   -14.8..+31.3 ps
    slew pins (flow report)       134               171

The 27 setup misses are spread over the spine: 8 in row 0's fan-out, 7 in
the scheduler, 11 in the lane front ends' copy and slot registers and one
in the defect unit, none at a lane port. The one hold miss is a scan hop
into the indirect engine. The slew pins are the scan enables of the
crossbar's clock gates (worst ``u_crossbar/_10545_/SE``, 468.8 ps), the
configuration fan-out's inverters to the banks and the MA tables' read
buffers to the indirect engine, nets that the repairs judged on placement
parasitics and that the global route makes longer.

Detailed routing of run 31 started at 10:20 UTC (``make top-final``, 8
threads) and ended with its final GDS at 13:19 UTC (make exit status 0);
its violation count, final report and sign-off were not read before this
record was landed and belong to the next record.

7. Not done
===========

* Run 31 is not routed or signed off here, so none of its figures is at
  sign-off. Top run 28 stays the latest signed-off top (in part).
* Boundary skew of banks 6 and 7 (+31.3 and +26.1 ps at SS on run 28) was
  not worked on; the banks' places on run 31's tree are those of run 30.
* The slew pins at the global route grew from 134 to 171. The repairs
  after the tree keep 20% of the slew limit on placement parasitics, which
  these long nets exceed once routed; no fix was tried.
* The north end's M3 spacing violations (runs 26 and 28) were not worked
  on.
* The port-clock step measures at the slow corner alone; sign-off holds
  the port registers at every corner.
