==================================================================
Top runs 26 and 27: the 1:4 outline and closure by class
==================================================================

Top run 26 is the first on the 1:4 outline (specification, section 8.1),
built on bank run 19's views. It carries the indirect result's register
stage in the AXI4-Lite slave (RTL freeze record, section 3.1) and the
fixes of each class at its stage: repair margins and stronger scan enable
tiles (slew), tap repeaters and delays chosen at both corners (boundary
skew), and inverters sized up after the tree. Top run 27 adds the defect
unit's input registers (RTL freeze record, section 3.2) and moves that unit
into the north guide; it ran as far as global routing beside run 26's
detailed route, in a clone with a build folder of its own. Every top run
used eight threads, as the flow pins them.

1. Outline
==========

The floorplan of run 26 printed::

    Top outline: die 218.808 x 875.880 um from banks of 65.394 x 207.360 um
    Floorplan: u_bank_2 at y 444.096 um, channel above 11.904 um

and the top's plan check (``make top-plan-check``, in CI on the placed
bank's abstract) passed every item::

    PASS: die 218.808 x 875.880 um, aspect 4.0030, plan 3.96 to 4.04
    PASS: die area 191650 um2, plan at most 196000
    PASS: bank die 65.394 x 207.360 um, 13560 um2, plan at most 14000
    PASS: widest channel between bank rows 11.904 um, plan at most 12.0
    PASS: lane pins on M4, lanes 0 and 1 east and 2 and 3 west, within y 291.96 to 583.92 um (908 pins), the rest north on M5 (0 off plan)

On the 1:3.3 outline the same check fails on the aspect alone (3.3182).
Before the first run, the new floorplan was worked through by concrete
cases against the requirements; the faults found are DR-21 to DR-26 of the
design review. The row pin guides of rows 1 and 2 now start past the MA
macros (DR-22): on run 26 they moved 548 and 593 registers into four boxes
each.

2. Placement
============

The first placement of run 26 (run 26a below) had the indirect stage but
no other change. Its placement repair ended at -9.2 ps, and the placed
top read -11.3 ps at SS (TNS -59.4 ps) in ``flow/report_timing.tcl``, on
a new family of paths: the defect events from the crossbar, in the spine's
middle, into the defect unit's ``aclk`` registers::

    Startpoint: u_crossbar/defect_valid[7]$_SDFF_PN0_ (clocked by clk)
    Endpoint: u_defect_irq/defect_first[111]$_SDFFE_PN0P_ (clocked by aclk)
       1   41.0   22.9   55.5 1078.2 v u_defect_irq/wire34118/Y (BUFx16f_ASAP7_75t_SL)
       2   21.9   37.5  184.9 1263.0 v u_defect_irq/wire34116/Y (BUFx16f_ASAP7_75t_SL)
       1   23.3   37.0  173.6 1560.9 ^ u_defect_irq/wire27297/Y (BUFx12f_ASAP7_75t_SL)
                                 -11.3   slack (VIOLATED)

Run 26 itself repairs with 20% of the slew and capacitance limits in
hand. The placement's design repair inserted 10,129 buffers (6,774 in run
26a) for 2.4% of area, and its setup repair then ended at -76.9 ps over 18
endpoints, all on the same defect paths. Run 27 registers the events on
``clk`` first and places the defect unit with the AXI slave; its
placement repair ended at +0.3 ps with no endpoint failing.

3. Slew at its cause
====================

Release run 3's routed top had 2,639 pins over the slew limit at global
route and 2,569 at sign-off. On its databases, 218 of the 241 nets over
at global route (2,602 pins) had been left at 80 to 100% of the limit by
the placement estimate. The largest group was the 30 scan enable tiles
(BUFx4 with 67 to 86 loads, 2,275 pins), at 261 to 318 ps on placement and
324 to 377 ps at global route. The configuration fan-out's inverters in the
spine's middle were routed at two to three times their Steiner length
(``bank_cfg_data[423]``: 13.2 fF on placement, 41.4 fF at global route,
41.0 fF extracted), and ``repair_design`` reported 65 nets repaired on the
tree's database while it sized and buffered none of them (INVx1 at 320 to
353 ps). The capacitance of every layer lies within -15% and +9% of the
estimate's per micron, so the wire per micron was not the cause. The
lane input pins reach their port buffers at the channel ends over up to
187 um; they are under the limit at global route and go over only with the
routed coupling.

The fixes are a margin of 20% in every design repair, BUFx8 at the scan
enable tiles, and inverters and buffers over half the limit sized up one
step a round after the tree, ahead of the timing repairs (1,526 cells on
run 26). At global route:

==============================  =================  =================
Figure                          Release run 3      Run 26
==============================  =================  =================
Pins over the slew limit        2,639              88
Worst slew                      726 ps             422 ps
Of which scan enable pins       2,275              66
Setup WNS, SS                   -7.2 ps            -15.5 ps
Hold WNS                        -1.4 ps            -51.2 ps
Overflow after iterations       0 (12 extra)       0 (13 extra)
==============================  =================  =================

The 66 scan enable pins of run 26 lie in lane front 2; 8 and 7 pins
remain on the configuration fan-outs of rows 2 and 1.

4. Boundary skew at both corners
================================

Each bank's tap now takes, after its level and delay are chosen at the
slow corner, the repeater spacing (120 to 50 um) and delay count that
bring its offset nearest +8 ps at the worse of SS and FF. On release run
2's tree, on placement parasitics, this moved bank 0 from -8.8 ps (SS) and
+13.8 ps (FF) to +4.9 and +13.2 ps, and bank 6 from -12.1 and +9.2 ps to
+11.1 and +11.4 ps, in a study session. Run 26's tree printed::

    Clock: u_bank_0 +3.6 ps slow, +1.7 fast from its spine registers, was -12.1 and -7.9; repeaters every 120 um, 7 delay buffers
    Clock: u_bank_1 +9.7 ps slow, +6.7 fast from its spine registers, was -4.9 and +6.0; repeaters every 80 um, 8 delay buffers
    Clock: u_bank_2 +2.5 ps slow, +2.3 fast from its spine registers, was -13.4 and -7.4; repeaters every 120 um, 1 delay buffers
    Clock: u_bank_3 +2.6 ps slow, +2.6 fast from its spine registers, was -13.4 and -7.1; repeaters every 120 um, 1 delay buffers
    Clock: u_bank_4 +11.3 ps slow, +3.2 fast from its spine registers, was -4.4 and -6.4; repeaters every 120 um, 3 delay buffers
    Clock: u_bank_5 +9.6 ps slow, +1.8 fast from its spine registers, was -6.1 and -7.8; repeaters every 120 um, 3 delay buffers
    Clock: u_bank_6 +2.6 ps slow, +4.4 fast from its spine registers, was -7.1 and +5.8; repeaters every 80 um, 0 delay buffers
    Clock: u_bank_7 +8.0 ps slow, +7.5 fast from its spine registers, was -13.8 and +12.2; repeaters every 60 um, 0 delay buffers

The target of +8 ps allows for release run 2's routed offsets, which read
4 to 15 ps (9.6 on average) below its tree's on placement parasitics at
both corners. The routed figures are in section 6.

5. Clock tree
=============

aclk arrived 111.5 ps ahead of clk and took five buffers in front of its
tree. After the tree's repairs, setup read -62.3 ps over 29 endpoints, all
defect paths, and the hold repair stopped at -83.0 ps with 1,054 buffers
(RSZ-0064) on the AXI inputs::

    Startpoint: s_axi_araddr[11] (input port clocked by aclk)
    Endpoint: u_axi_regs/ar_addr_q[11]$_DFFE_PP_
      325.9 ^ clkbuf_3_5_1_aclk/Y ... 396.5 ^ u_axi_regs/aw_full_q$_SDFFE_PN0P_/CLK   (reference)
      397.8 ^ wire37570/Y ... 543.5 ^ u_axi_regs/_3552_/GCLK (ICGx4_ASAP7_75t_L)   (capture)
                             -78.1   slack (VIOLATED)

The input budget counts from aclk's mean arrival, and the slave's gated
registers saw aclk 147 ps after it. aclk's root buffer stood at y 523 um,
in the middle of the spine, because the defect unit's cells were spread
from y 165 to 862 um, so the gate at the north end hung from a level-3
buffer at y 419 um through three wire buffers. Run 27 puts the defect unit
in the north guide with the slave.

Run 27's tree, with the defect unit in the north guide, holds every
``aclk`` sink at the north end: aclk arrived 395.4 ps ahead of clk and
took 17 buffers in front of its tree. Its banks came out within 3.3 to
12.3 ps of their spine registers at both corners on placement parasitics.
Its first tree was stopped at 21:43 UTC by the memory guard beside run
26's detailed route, and the second ran after that route (43 min 39 s).
Setup repair after the tree went from -60.2 ps, on the new ``clk`` stage
at the north end (``u_defect_irq/defect_valid_q[6]``), to +0.05 ps with no
endpoint failing, and hold repair ended at +6.2 ps with 555 hold buffers
(RSZ-0064 against its 20 ps margin), against -83.0 ps and 1,054 buffers
on run 26: the AXI inputs meet hold once aclk's tree stays at the north
end. Its make ended after writing the tree's database without an error
line, so the tree's database was copied into place by hand and the global
route run from it.

Run 27's global route cleared its overflow after 12 extra iterations (17
min) and read, against run 26's:

==============================  =================  =================
Figure at global route          Run 26             Run 27
==============================  =================  =================
Setup WNS, SS                   -15.5 ps           -19.7 ps
Setup TNS                       -308.6 ps          -192.9 ps
Hold WNS                        -51.2 ps           -37.5 ps
Hold TNS                        -1,168.4 ps        -880.8 ps
Pins over the slew limit        88                 68
Worst slew                      422 ps             576 ps
==============================  =================  =================

Of its 68 slew pins, 40 are scan enable pins (24 in lane front 0), and
the worst are in the indirect engine (``u_indirect/_3240_/A1`` at
576 ps) and lane front 1. Its hold endpoints at global route were not
read before this record was written. Run 27 was not routed further.

6. Detailed route and sign-off of run 26
========================================

The detailed route took 2 h 11 min at about 39 GB and stopped at its limit
of 30 passes with 4 violations (33,666 after pass 0, 115 after pass 13, 10
after pass 20), all on M3 at the north end, between three nets of the AXI
slave and the supply rails::

    violation type: Short
        srcs: net:u_axi_regs/_0185_ net:VDD
        bbox = (114.9270, 863.1730) - (114.9300, 863.2070) on Layer M3

Sign-off ran in a work tree at ``558a526``, whose flow and RTL are run 26's,
on every group but ``drc``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``equiv`` and ``rtl``, to fit the session (the bench,
coverage and mutant figures of that RTL are in the RTL freeze record,
section 3.1). Its lines, each failure line cut at 130 characters::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 278 pins over; worst u_axi_regs/_3103_/A 0.5631 ns (at most 0.32), input452/A 0.5142 ns (at most 0.32)
    OPEN  slack        37 of 45 items passed
            fail setup/func/SS: -0.091291 ns (at least 0), u_scheduler/lane_request[45]$_DFFE_PP_/QN to u_fanout_3/bank_req_data[122]$_DFFE_PP
            fail hold/func/FF: -0.08594 ns (at least 0), s_axi_araddr[2] to u_axi_regs/ar_addr_q[2]$_DFFE_PP_/D; 71 of 25299 endpoints miss, b
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       10 of 16 items passed
            fail port_skew/func/SS/aclk: 0.12847 ns (at most 0.0889), u_axi_regs/ar_addr_q[2]$_DFFE_PP_/CLK at 0.7126, mean 0.5841; 24 of 104 
    PASS  sdc          21 of 21 items passed
    PASS  crossings    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to u_axi_regs/_0185_ to u_axi_regs/_1844_
    PASS  ir           2 of 2 items passed
    PASS  macros       11 of 11 items passed

    FAIL  routing      4 of 7 items passed
            fail rules/Short/M3: 3 in .../routing/violations.txt: VDD and u_axi_regs/_0185_ at 114.929 863.190 um, ...
            fail shorts: 2 shorts: VDD to u_axi_regs/_0185_ on M3 at 114.928 863.190 um, VDD to u_axi_regs/_1844_ ...
    FAIL  levels       0 of 1 items passed
            fail cfm_bank: build/signoff/cfm_bank/report.json says FAIL
    ERROR goals        3 of 7 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL cfm_top (not signed off): 16 passed; failed: routing, lvs, clocks, levels, goals;
        open: slack, electrical, record; not applicable: frozen, antenna, faults; not run: bench, ...

The run took 58 min at eight checks in parallel (23:27 to 00:25 UTC).
``goals`` passes the die area (191,650 um2, at most 196,000) and the
aspect (4.003, within 3.96 to 4.04), and errs on the four bench figures,
which the bench groups left out would have measured. ``levels`` reads bank
run 19's sign-off, which fails (bank run 20 passes). ``routing``, ``lvs``
and ``clocks`` fail at the AXI slave, outside the pending rows of
``558a526``; each now has a row of its own. The static drop is 0.90% on
VDD and 0.74% on VSS (at most 2.0%).

The project's own checks on run 26 with bank run 19 (summary lines, with
the netlist paths shortened)::

    slvt-share                   PASS  SLVT 28563 of 196216 cells, 14.6% (at most 28.0%)
    channel-widths               PASS  widest plain channel 11.904 um of 18 (at most 12.0 um)
    scan-flush-top               PASS  SCAN FLUSH PASS top: 9 chains, netlist 6_final.v
    bank-latency-netlist-run     PASS  netlist latency run: BENCH PASS, top and bank 6_final.v
    bank-latency-netlist         PASS  latency 11 to 12 cycles in 8 banks, spread 0
    flat-timing-func-slow        FAIL  func/slow setup WNS -91.3 TNS -9191.4, hold WNS -68.7 TNS -1081.9, 0 drivers not annotated
    flat-timing-func-fast        FAIL  func/fast setup WNS 69.0 TNS 0.0, hold WNS -85.9 TNS -2243.6, 0 drivers not annotated
    flat-timing-shift-slow       FAIL  shift/slow setup WNS -57.0 TNS -3546.3, hold WNS 28.6 TNS 0.0, 0 drivers not annotated
    flat-timing-shift-fast       FAIL  shift/fast setup WNS 167.0 TNS 0.0, hold WNS -9.9 TNS -40.3, 0 drivers not annotated
    boundary-skew-slow           FAIL  func/slow worst skew +51.8 ps over 8 banks (at most 8.0)
    boundary-skew-fast           FAIL  func/fast worst skew +38.5 ps over 8 banks (at most 8.0)

The worst setup path loses most of its margin to the clock, not to the
wire: the scheduler's register sees ``clk`` at 616.6 ps and the row 3
fan-out register at 524.8 ps at SS, so 91.8 ps of skew against a path
that misses by 91.3 ps. The same skew shows at the banks: banks 0 to 5
sit within -7.1 to +9.9 ps of their spine registers at SS and -4.9 to
+4.4 ps at FF, the corners now within 6.2 ps of each other at every bank
(18.1 to 22.0 ps apart on release run 2), but banks 6 and 7 in row 3 sit
+43.3 and +51.8 ps (SS) and +36.8 and +38.5 ps (FF) after their spine
registers, which the tree clocks early at the south end. Hold misses at
the AXI inputs (section 5), which run 27 addresses, and in flat timing at
bank 6's request inputs behind that bank's late clock (-9.9 ps at FF in
``shift`` mode). Slew at SS fell
from 2,569 to 278 pins, and no capacitance pin is left; the worst pins are
in the AXI slave (``u_axi_regs/_3103_/A``, 563 ps) and at a lane input
buffer (``input452/A``, 514 ps).

7. ECO route cost
=================

ECO round 1's router log and a copy of the routed bank show where its
time and memory go. The memory of the top's router by step is listed
below, from release run 3's full route and ECO round 1's route.

==========================  ===================  ===================
Step                        Full route, 8        ECO round 1, 6
                            threads              threads
==========================  ===================  ===================
After pin access            2.0 GB               5.5 GB
After track assignment      4.3 GB               7.3 GB
Pass 0, at 10% and 20%      7.6 and 28.0 GB      11.0 and 38.0 GB
Peak                        38.2 GB              40.8 GB
==========================  ===================  ===================

The memory arrives with the first workers of pass 0 and is not returned,
whatever the thread count (on the bank, 9.0 GB at six threads and 8.4 to
8.9 GB at four). The ECO's extra 3.5 GB is there at pin access, held by
the repair's timing data and parasitics in the same session, so the route
now runs in a session of its own (``flow/eco_route.tcl``, not yet run at
the top). On a copy of the routed bank with 40 buffers added and 10 cells
resized, the ECO's route kept the wires of all but 12 of 18,174 untouched
nets (among them the clock trunks), but its first two passes visited every
tile and took 3 min 53 s each, as in a full route, so 617 s in all. The
router's single-step mode saved nothing and moved four times as many
untouched nets. Top route record 8 said that ECO round 1's first pass
rerouted nearly every net: it visited every tile, and 2,066 of the 52,491
untouched nets (3.9%) got other wires.

8. Not run or open
==================

Run 26 was built on bank run 19's views, which miss the bank's sign-off
by one unbuffered scan input and 0.4 ps of hold (bank runs 19 and 20);
bank run 20 signs off but no top has been built on it. Run 26's sign-off
left out ``drc``, the bench groups, ``gatesim``, ``equiv`` and ``rtl`` to
fit the session. Run 27 has not reached global routing. The ECO stage's
new split and its estimate of the nets that it makes have not run at the
top. ``make signoff`` has not run from an empty build on this outline.

The next fixes, each at its cause:

* Setup: hold the clock tree's ends to the middle's arrival. The worst
  path's capture register in row 3 sees ``clk`` 91.8 ps before its
  launch register in the scheduler, and row 3's spine registers stand
  40 to 50 ps early against banks 6 and 7 at both corners, so one fix
  serves setup, the flat timing and the boundary skew.
* Hold at the AXI inputs and the defect paths: run 27 (north guide and
  defect input stage), to be routed.
* Slew: the AXI slave's worst pins and the lane input buffers, judged on
  run 27's global route.
* Routing: the 4 violations at the AXI slave, by the ECO stage; run 27's
  north box, sized at the same density for the defect unit as well, is
  1,777 um2 against 1,058 um2.
