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
