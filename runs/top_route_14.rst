=====================
Top route record 14
=====================

Top run 35 (top route record 13) is routed from the frozen RTL and misses
sign-off on a crossing fault of the lane ready gate, setup, hold, slew and
5 router violations. This record holds the ECO on its routed database that
mends the crossing and repairs timing, and top run 36, a new run of the
patched RTL that was started beside it as a fallback. The bank is bank run
22 throughout, whose sign-off (``SIGNOFF PASS``) still stands.

1. The crossing and its patch
=============================

Sign-off's crossing check on run 35 found ``rst_n`` reaching the enables of
29 clock gates and each lane's ``lookup_ce`` and ``ready_q``. The lane front
read its pin-gated output ``req_ready`` in ``accept`` and in the enable of
its E0 data registers (design review DR-32). The RTL change (RTL freeze
record, section 3.6) reads ``ready_q`` in both places. It is made as an
ECO, so ``rtl/`` keeps run 35's logic and the change is
``eco/cfm_lane_front.patch``, which ``make top-eco-rtl`` applies to a copy.
All 16 bench runs, coverage and the mutant run pass on the patched RTL; the
survivors are the same three as before (now numbered 29, 94 and 106).

On run 35's netlist the pin reached, in each lane front, one AND gate that
drives the ready output and one that makes ``accept``:

::

    G \u_lane_front_0/_3211_ AND3x2_ASAP7_75t_SL A net36706
    G \u_lane_front_0/_3220_ AND2x6_ASAP7_75t_SL A net36706
    G \u_lane_front_2/_2855_ AND2x6_ASAP7_75t_SL A net36706
    G \u_lane_front_2/_3213_ AND3x1_ASAP7_75t_R B net36706

``flow/eco_lane_ready.tcl`` moves the pin's input of each accept gate to the
net of another of its inputs (the gate with the pin held at 1), and the
loads of each ready gate's output that do not lead to the port (a buffer to
the clock gates, or the gates themselves in lane 3) to the gate's other
input, the register. It fails on any other kind of gate and checks that the
pin then reaches only the four ready gates and their port buffers. On
run 35 it printed::

    ECO patch: 4 gate inputs and 8 loads moved off the rst_n pin
    ECO patch: rst_n reaches the 4 lane ready gates alone in the lane fronts

A second pass moved nothing. Sign-off's ``equiv`` and ``crossings`` passed on
the patched and repaired database before its route, against the patched
RTL's synthesis.

2. ECO round 2 with slew repair
===============================

The stage (``make top-eco``) works on run 35's ``6_final.odb`` with the
flow's extraction, which sign-off also reads. Its first try stopped with
EST-0104 (inconsistent parasitics state) at the first repair, since the
patch edited the database after the extraction was read. The patch now
runs after the incremental route starts and before the extraction. The
second try also dropped the wires of the 6 nets in run 35's route report,
and repaired slew, setup and hold with margins of 5% and 5 ps:

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Slew and capacitance                 184 nets, 179 buffers, 7 cells resized
Setup (81 endpoints)                 12 buffers, 46 resized, 2 clones, 1 removed
Hold (25 endpoints)                  10 buffers
Estimate after repair                setup +6.5 ps, hold +5.2 ps
Cells new, nets routed again         216, 636
Detailed route                       28 passes, about 1 h 30 min, 7,746
                                     violations after the first, 2 at the end
===================================  ==========================================

The route left two M3 spacing gaps of 3 nm at the north end, between a
signal's via pad and a VDD via stack (``u_defect_irq/_0524_`` at
(115.017, 845.353) and ``u_axi_regs/_1815_`` at (115.017, 852.913)); run 35's
two shorts were gone. On the route's own extraction, in a session of the
slow corner alone, setup fell to -209.4 ps over 107 endpoints:

::

    4   37.5  597.9  263.2 1356.9 ^ u_scheduler/_10442_/Y (AND3x1_ASAP7_75t_R)
    1    0.6   33.4  193.2 1550.0 ^ u_scheduler/_14163_/Y (AO22x1_ASAP7_75t_R)
                            -209.4   slack (VIOLATED)

The slew repair had split that net with a buffer (``wire49787``) whose wire
the route took round the finished wires, and the MA write data of the
indirect engine went the same way. The estimate before the route, on
placement for the new nets, did not see it. A second round on this
database stopped twice: its incremental global route raised GRT-0703 (no
route segment at a pin) when repair resized a cell, and a threshold-voltage
swap (``flow/top_eco_vt.tcl``, the bank's swap taking the worst path of
every path group) brought setup to -81.7 ps and then found no cell left to
swap on ``u_scheduler/lane_request[78]``. Sign-off, stopped after its
``grid`` check to free memory for the next round, had passed ``equiv``,
``rtl``, ``gatesim`` (24 of 24), ``bench``, ``coverage``, ``mutants``,
``frozen``, ``crossings``, ``structure``, ``placement``, ``power`` and
``grid`` on this database.

The slew repair was taken out of the stage. The stage was then run again
from run 35 (section 3).

3. ECO round 3, the ECO as it stands
====================================

ECO round 3 is ``make top-eco`` and ``make top-eco2`` as committed: the
patch and the route report's nets as in round 2, setup and hold repair
with no slew repair, then the threshold-voltage swap on the route's
extraction. It started again from run 35's database.

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Setup (85 endpoints)                 12 buffers, 48 resized (18 of them to
                                     another threshold voltage), 2 clones,
                                     7 pin swaps, 1 buffer removed
Hold (23 endpoints)                  9 buffers
Cells new, nets routed again         35, 278
Detailed route                       27 passes, 1 h 15 min, 3,183
                                     violations after the first, 1 at the end
Setup at SS before the swap          -18.6 ps (105.8 ps in all)
Swap                                 25 cells to SLVT, no wire changed
Setup at SS after the swap           -0.4 ps, one endpoint
Hold                                 +5.1 ps
===================================  ==========================================

The slack figures are the flow's, on its extraction of the routed database
(the file that sign-off also extracts). The one setup miss left is
``u_lane_front_2/data_copy_q[1]``, whose path has no cell left to swap. The
violation left by the route is the north-end gap of section 2 at
``u_axi_regs/_1815_`` (M3 spacing to VDD at (115.017, 852.913)); round 2's
keep-out beside it was tried only on the database that stopped with
GRT-0703, so its effect is not known. The slew repair's absence leaves 275
pins over the slew limit at SS, as many as run 35 had.

In a session of the slow corner alone on the flow's extraction, the reset
pins reach the outputs that fall with them in:

==============================  ==========  ==========
Output                          Delay (ps)  Bound (ps)
==============================  ==========  ==========
``lane0_req_ready``             323.4       489
``lane1_req_ready``             369.5       489
``lane2_req_ready``             316.4       489
``lane3_req_ready``             370.0       489
AXI ready and valid outputs     238.4 to    800
                                241.8
==============================  ==========  ==========

4. Sign-off of the finished top
===============================

``signoff run signoff/cfm_top_eco.toml -j 8`` ran on the finished top
(``eco2/6_final.odb`` and ``.gds``, with the patched RTL's synthesis as
``files.synth``). The lines that failed are below.

::

    FAIL  electrical   7 of 13 items passed, 2528 s
            fail slew/func/SS: 275 pins over; worst u_indirect/_2434_/A1 0.4504 ns (at most 0.32), u_indirect/_2721_/A1 0.4275 ns (at most 0.32)
            fail slew/func/FF: 118 pins over; worst u_crossbar/_10528__7/SE 0.4047 ns (at most 0.32), u_crossbar/_10528__6/SE 0.4047 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 2531 s
            fail setup/func/SS: -0.000368 ns (at least 0), u_lane_front_0/control_copy_q$_SDFF_PN0_/QN to u_lane_front_2/data_copy_q[1]$_SDFF_PN0_/D; 1 of 25507 endpoints miss, by 0.000368 ns in all

    FAIL  clocks       14 of 16 items passed, 4103 s
            fail port_skew/func/SS/clk: 0.046195 ns (at most 0.04445), u_lane_front_2/e0_seq[6]$_DFFE_PP_/CLK at 0.5319, mean 0.5781; 4 of 856 port registers over

The same lines stand for shift mode, and TT has 125 slew pins. The port
skew and the slew are run 35's, since the ECO keeps its tree and repairs no
slew. These passed: lock, rebuilt, design, size, structure, equiv, frozen (5 of 5:
ports, pins, pin order, outline and clock tree as on run 35), bench (16 of
16 on the patched RTL), coverage, gatesim (24 of 24), rtl (100 of 35,870
points on random cycles), placement, mutants, crossings, grid, power,
parasitics, corners, ir (static drop 0.96% on VDD, 0.79% on VSS) and drc
(388 of 1,936 windows, as the check draws them), sdc, constrained,
exceptions and macros. antenna is N/A, since the
kit has no antenna rules. lvs, levels and goals passed as well, and the
last lines read::

    FAIL  routing      5 of 6 items passed, 5407 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and u_axi_regs/_1815_ at 115.018 852.930 um
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cfm_top_eco (not signed off): 27 passed; failed: routing, slack, clocks, electrical, record; not applicable: antenna, faults

5. Own checks
=============

The flat timing and boundary skew ran on the finished top's netlist and
the flow's extraction of it, with the bank's from bank run 22's sign-off
(``OWN=build/own_checks_eco2``):

====================  ==============================================
Session               Result
====================  ==============================================
func, SS              setup -0.4 ps (0.4 ps in all), hold +11.4 ps
func, FF              setup +195.3 ps, hold +5.3 ps
shift, SS             setup -0.4 ps (0.4 ps in all), hold +11.4 ps
shift, FF             setup +191.4 ps, hold +3.8 ps
Boundary skew, SS     banks 1, 4, 5 and 7 at +11.3, -11.3, -12.9 and
                      +8.3 ps, against 8 ps
====================  ==============================================

In shift mode the sessions released ``test_mode`` at 2,967 clock-gate test
enables and timed 90,607 of 93,604 endpoints. The rest are the released
enables themselves, 14 endpoints whose arcs are cut and 16 cell outputs
that drive nothing, the banks' ``rsp_lane`` output buffers, which the top
leaves open. The script now notes such an output instead of failing on it,
and its self-test gained one (it still fails on a register and a port
without a check). No endpoint is left without a check.

6. Top run 36
=============

Top run 36 is the patched RTL run as a new top from synthesis, in a clone
of ``5d93163`` with the patch applied to its ``rtl/`` and a build folder of
its own, on bank run 22's views.
It was meant as the fallback if the ECO failed, and was stopped in its
global route to leave memory for the ECO's detailed routes. Its tree
needed no leaf moved (the farthest 159.4 um from its tree buffer), and its
hold repair after the tree took 1,142 buffers, against 7,286 on run 35,
and ended at -4.3 ps on placement parasitics. Run 35's tree had one leaf
hung 500 um from its branch before the tree stage moved it, so the count
of hold buffers may follow that detour, but this was not studied further.
Its databases to the tree stay in its build folder.

7. Not run
==========

The scan flush of the finished top passed (9 chains). ``make signoff`` from
an empty build, the netlist latency run of the finished top, the hand-off
views and their read-back were not run on
the finished top. ``make handoff-budget`` ran on the flow's extraction of
it (``HANDOFF=build/handoff_eco2``): each session reports the bank's port
budget by group and measures three or four group sides below zero, the
top's hold side of the request, response, defect and reset groups at FF.
Top run 36 was not routed.
