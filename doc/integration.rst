==================================
Barathea-CFM integration notes
==================================

Barathea-CFM is delivered to the chip as one hardened block, ``cfm_top``,
for the slot between the two pipeline clusters of the switch. The block
holds the spine and eight instances of the hardened bank partition
``cfm_bank``, and its layout already contains the banks' layout. The chip
connects the four descriptor lanes on the long edges and the control, clock,
reset and test ports on the north edge, feeds power through bumps on M9, and
routes no wire over the block. Ports, fields and registers are specified in
the Barathea-CFM interface, and clocking, resets, timing and floorplan in the
Barathea-CFM specification. These notes give what the chip must provide and
what it receives.

1. Outline and slot
===================

The block is a north-south strip of 1:4 that fills the slot between the
pipeline clusters. Its figures are those of the Barathea-CFM specification,
section 8.1 (Outline), and are listed below.

=======================  =================================
Figure                   Value
=======================  =================================
Die                      218.808 x 875.88 um (191,650 um2)
Aspect (height / width)  4.003
Bank partition           65.394 x 207.36 um
Rows of banks            4, mirrored east and west pairs
Spine width              72 um
Channels between rows    12 um
=======================  =================================

The abstract is of class ``BLOCK``, with its origin at the lower left
corner and no site. It obstructs every layer from M1 to M9 over the whole
outline.

The bank instances are placed as below (specification, section 8.2). Row 0
is the northern row.

========  ===  ====  ===========
Instance  Row  Side  Orientation
========  ===  ====  ===========
u_bank_0  0    East  R0
u_bank_1  0    West  MY
u_bank_2  1    East  R0
u_bank_3  1    West  MY
u_bank_4  2    East  R0
u_bank_5  2    West  MY
u_bank_6  3    East  R0
u_bank_7  3    West  MY
========  ===  ====  ===========

2. Pins
=======

The pins sit on the edges below (specification, section 8.4). Lane pins are
evenly spaced over the middle third of their edge, about 0.64 um apart, in
the neighbor's order from north to south.

===========  =====  ==============================================================
Edge         Layer  Pins, north to south or west to east
===========  =====  ==============================================================
East         M4     Lane 0, then lane 1
West         M4     Lane 2, then lane 3
North        M5     ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
                    ``aclk``, ``aresetn``, the AXI4-Lite ports, ``irq``, ``scan_out``
South        --     None
===========  =====  ==============================================================

Within a lane the order is ``laneN_req_valid``, ``laneN_req_ready``,
``laneN_req_data[0]`` to ``[95]``, ``laneN_rsp_valid`` and
``laneN_rsp_data[0]`` to ``[127]``, which makes 454 pins on each long edge.
The north pins stand within the spine's width. The block has 1,039 signal
pins in all.

3. Layers and power
===================

The layers are used as below (specification, sections 7 and 8.6).

==========  ====================================================================
Layers      Use
==========  ====================================================================
M1 to M6    Bank partitions, with signals from M2 to M6, followpins on M1 and M2,
            straps on M5 and M6 and supply pins on M6
M2 to M7    Signals of the top level
M1 to M6    Grid of the spine, channels and strips, with followpins on M1 and M2
            and straps on M5 and M6
M7          Grid straps over the whole die, joined to the banks' M6 supply pins
M8 and M9   Power mesh over the whole die, no signals
==========  ====================================================================

The block's supply pins ``VDD`` and ``VSS`` are on M9. Power is fed by bumps
on M9, each rail with a bump every 50 um in both directions and the VSS array
offset by 25 um in both directions. A bump is a 16 um pad that feeds each M9
strap of its rail under it at three points, 8 um apart (specification,
section 8.6). The chip must place its bumps on that pattern, because the
block's drop was analysed with those sources.

The static drop limit of 3% per rail is shared as 1.0% inside a bank and
2.0% at the top, because the drops of the two levels add. The bank's drop
is 0.63% (bank run 20), and the top's is 1.03% at sign-off (top run 28;
0.90% on VDD and 0.74% on VSS on top run 26). Both rest on the macros' assumed power of 2.0 mW for
each active 256x128 macro and 1.2 mW for each 256x64 macro, so they are
estimates.

4. Clocks
=========

The block takes two clocks on the north edge. ``aclk`` is divided from
``clk`` outside the block, and both are listed below.

=======  =========  ========================================================
Clock    Period     Domain
=======  =========  ========================================================
clk      0.889 ns   Lanes, spine and banks
aclk     1.778 ns   AXI4-Lite slave and the AXI side of the interrupt logic
=======  =========  ========================================================

The two clocks are synchronous, and every path between them is timed
(specification, section 2.1). Both start with a rising edge at 0, so
``aclk`` must rise at every second rising edge of ``clk``, and the two
rising edges must coincide at the pins. The block's timing counts no offset
between them beyond its clock uncertainty of 27 ps for setup and 8 ps for
hold, so the chip's own skew and jitter between the two pins must fit in
that uncertainty. Both clocks must run while either reset is asserted.

The block's clock tree is inside the views. The Liberty arcs are given
against the ``clk`` and ``aclk`` pins with the tree's insertion delay
included and with no source latency, which belongs to the chip.

5. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through the domain's own synchronizer (specification, section 2.2). Either
can be asserted alone. The resets are listed below with their minimum
lengths (specification, section 2.3).

=========  ===========  ==============================  =============================================
Reset      Domain       Minimum length                  After release
=========  ===========  ==============================  =============================================
rst_n      ``clk``      16 ``clk`` cycles (8 ``aclk``)  Lane ``ready`` is set at the edge that ends
                                                        tick 260 after release, so the first
                                                        descriptor is taken in tick 261. Indirect
                                                        commands end with SLVERR until STATUS.ready
                                                        is 1.
aresetn    ``aclk``     8 ``aclk`` cycles (16 ``clk``)  The AXI ready outputs stay 0 until the slave
                                                        has left reset. Lane traffic continues.
=========  ===========  ==============================  =============================================

A lane's ``ready`` and the AXI ready outputs fall with the reset pin of
their own domain, so no port accepts a transfer while the logic behind it is
in reset. The first transfer after each reset is taken at the first edge at
which the port's ready output is 1, and a valid held before then is not
taken. ``rst_n`` alone keeps the AXI registers, the pending bits and the
interrupt enable. ``aresetn`` alone clears IRQ_PENDING, IRQ_ENABLE and
DEFECT_FIRST and holds ``irq`` low.

The reset pins have no clock. Each is bounded from its pin by one period of
its domain (889 ps for ``rst_n`` and 1,778 ps for ``aresetn``), and its hold
and removal checks are not timed. The bound runs through the clear arcs of
the synchronizers and ends at the outputs that fall with the pin. A lane ready output therefore gets the period less its 400 ps
output budget (489 ps), and the AXI ready and valid outputs get 800 ps.

The lane ready outputs are held low by the ``rst_n`` pin through a gate in
each lane front, so their path is the pin, the reset net down the spine,
the gate and the way out through a channel to the lane pin. Lanes 0 and 2,
whose pins stand level with bank 2 or 3, have their port buffer at the
outer end of channel 0, the channel nearest the pin. The delays from each
pin at SS on the last finished top (top run 35 after ECO round 3), in a session
of the slow corner alone on the flow's extraction, are listed below.

==============================  ==========  ==========
Output                          Delay (ps)  Bound (ps)
==============================  ==========  ==========
``lane0_req_ready``             323.4       489
``lane1_req_ready``             369.5       489
``lane2_req_ready``             316.4       489
``lane3_req_ready``             370.0       489
AXI ready and valid outputs     238 to 242  800
==============================  ==========  ==========

Each output is therefore low within the period less its output budget after
its reset pin falls. The gate drives the output alone: the lane front's
accept logic and data enables read the ready register, so the pin reaches
no register there.

6. Port budgets
===============

The budgets of the top's ports are listed below (specification, section
5.2). Each delay counts from the mean clock arrival at the block's
registers. An input delay is the part of the period taken outside the
block, and an output delay the part left to the chip. Both neighbors abut
the block, and the block was timed with a ``BUFx4_ASAP7_75t_R`` driving
each input and 4 fF on each output.

============================================  ======  =======  =======
Ports                                         Clock   Input    Output
============================================  ======  =======  =======
``laneN_req_valid``, ``laneN_req_data``       clk     356 ps   --
``laneN_req_ready``, ``laneN_rsp_*``          clk     --       400 ps
``s_axi_*``                                   aclk    978 ps   978 ps
``irq``                                       aclk    --       889 ps
``scan_in[0]`` to ``scan_in[7]``              clk     356 ps   --
``scan_out[0]`` to ``scan_out[7]``            clk     --       400 ps
``scan_in[8]``                                aclk    356 ps   --
``scan_out[8]``                               aclk    --       400 ps
============================================  ======  =======  =======

``scan_en`` and ``test_mode`` hold one value in each mode and have no
budget. The minimum delay of every budget is 0.

Each bank port takes 60% of the period (533 ps) on the top's side and
leaves 356 ps to the bank. The hand-off gives, for each mode at SS and FF,
the bank's budget by port group from flat timing across both levels (the
partition budget report of section 9). It names the share that each side
owns, the clock reference (the mean clock arrival at the bank's registers)
and the worst margin left to each side, with the wire of a boundary net
counted on the top's side and the uncertainty on the side that captures.
OpenSTA passes no clock through a clock gate whose test enable is held at
1, so the shift-mode sessions release ``test_mode`` at the clock gates'
test enables and hold its other loads at 1. The report then covers every
register clock pin of each bank (3,927 of 3,927 in a shift-mode session of
bank run 21 alone, against 661 without the release), and a session in
which any endpoint has no timed check fails.

7. Scan
=======

The block has nine scan chains (specification, section 6). Chains 0 to 7
run on ``clk`` and hold about 5,050 flops each. Chain ``k`` (0 to 3) passes
through bank chain ``k`` of ``u_bank_0``, ``u_bank_2``, ``u_bank_4`` and
``u_bank_6`` in turn and then through the spine's eastern flops, and chains
4 to 7 do the same through the western banks. Chain 8 holds the 508 flops of
the ``aclk`` domain. Every chain starts at ``scan_in[k]`` and ends at
``scan_out[k]`` on the north edge.

In shift mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` opens every
clock gate and makes both reset synchronizers follow their reset pins, so
the tester controls every reset. In functional mode both are 0. Shift mode
is timed at the functional periods of section 4, chains 0 to 7 on ``clk``
and chain 8 on ``aclk``. The flops that an asynchronous reset
clears, the two asynchronous stages of each reset synchronizer
(specification, section 6), are on no chain.

8. Registers
============

The AXI4-Lite slave has a 12-bit address and 32-bit data. Its register map,
the indirect access kinds and the rules of a command are those of the
Barathea-CFM interface, section 7 (Registers). Software must wait for
STATUS.ready to be 1 after a core reset before it issues an indirect
command. On a defect interrupt it reads the bank's DEFECT_FIRST, writes
that register's bits [14:12] to IND_DATA0, acknowledges the endpoint
(kind 2, op 2) and then clears the bank's pending bit, as that section
gives.

9. Hand-off views
=================

``make handoff`` writes the views of both levels into ``build/handoff/``,
and ``make handoff-check`` reads each of them back and fails on a missing or
unreadable view or a missing bank instance. The databases that the views come
from are make variables (``HANDOFF_TOP_ODB``, ``HANDOFF_TOP_GDS``,
``HANDOFF_TOP_NETLIST``, ``HANDOFF_TOP_PARASITICS``, ``HANDOFF_BANK_RESULTS``,
``HANDOFF_BANK_VIEWS`` and ``HANDOFF_BANK_PARASITICS``), which default to the
project's build folders, and ``HANDOFF`` names the output folder. The budget
reads the inputs of flat timing (``FLAT_TOP_NETLIST`` and the others). The views
are listed below for ``cfm_top``. The bank's folder holds the same set under
its own name, and its budget.

================================  ==================================================================
File                              Contents
================================  ==================================================================
``cfm_top.gds``                   Final layout, the banks' layout merged
``cfm_top.lef``                   Abstract, ``write_abstract_lef`` with every occupied layer blocked
``cfm_top_slow.lib`` and so on    Timing views at slow, typical and fast, one corner each
``cfm_top.v``                     Final netlist, the banks as ``cfm_bank`` instances
``cfm_top_SS.spef`` and so on     Extracted parasitics of sign-off at SS, TT and FF
``sdc/cfm_top_func.sdc``          Constraints of functional mode, reading the common file
``sdc/cfm_top_shift.sdc``         Constraints of shift mode, reading the common file
``sdc/cfm_top_common.sdc``        Clocks, derates, port budgets and resets
``budget/*.txt`` (bank only)      Partition budget by port group, each mode at SS and at FF
================================  ==================================================================

The corners are those of the kit's Liberty, listed below.

=========  =======  =======  ===========  ===============
Liberty    Cells    Supply   Temperature  Parasitics
=========  =======  =======  ===========  ===============
slow       SS       0.63 V   100 C        SS
typical    TT       0.70 V   25 C         TT
fast       FF       0.77 V   0 C          FF
=========  =======  =======  ===========  ===============

Each timing view is written by ``write_timing_model`` in an OpenROAD
session with that corner alone loaded, because with several corners loaded
a view takes the slow corner's clock-to-output and hides hold misses. The
common SDC is read with its driving cells left out, because the model would
otherwise count the input driver's delay into every arc. Scan enable and
test mode are left free, so the views carry the arcs of both modes. The
bank's views are those that its own flow writes for the top in the same way.

The top's views list ``VDD`` and ``VSS`` as plain inputs without
capacitance. Besides the register arcs against ``clk`` and ``aclk``, they
have combinational arcs from ``aresetn`` and ``test_mode`` to
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``, the outputs that the AXI reset forces low.

The kit gives one set of extraction rules, so the three parasitics files of
a level hold the same extraction, and only the cells differ between corners.
The kit has no layout of the SRAM macros (``fakeram_256x128`` and
``fakeram_256x64``), which stand as empty cells in both GDS files. Their
timing has a typical view only, which serves at every corner with a 10%
derate, so any delay of a path through a macro is an estimate.

The mode files source the common file, and the common file sources the
sign-off's SDC procedures for ``at_mean_arrival``, which needs the block's
clock tree and its parasitics in the session. Each mode file sets
``scan_en`` and ``test_mode`` by case analysis.

10. Known limits
================

The design is not signed off. No finished top of the current flow exists
yet: top run 38, whose own synthesis carries the lane ready mend and whose
route keeps the supply pads' spacing, is not yet routed (top route record
15). What is open is listed below, on the last finished top (top run 35
after ECO round 3, built at ``133227e``, top route record 14).

* The top misses setup by 0.368 ps at SS at one endpoint,
  ``u_lane_front_2/data_copy_q[1]``. Hold is met at every corner.
* It has 275 pins over the slew limit at SS, worst the indirect engine's MA
  read inputs, and 118 at FF, worst the crossbar clock gates' scan enables.
* Its GDS breaks the kit's M3.S.1: two M3 edges stand 3 nm apart at
  (115.018, 852.930) um, between an AXI slave net and a VDD via stack at
  the north end. Sign-off's routing check fails on it.
* Its GDS holds bank run 22's layout eight times. The router's V1 pads stand
  out of the cells' M1 pins there and leave line ends closer than the kit's
  M1 tip spacing (5,053 gaps a bank, measured on its rebuild, bank run 23).
  Both levels now route with the pads within the pins, and the signed-off
  bank (bank runs 24 and 25) has no such gap (metal spacing record 1).
* Boundary skew is up to 12.9 ps at SS (banks 1, 4, 5 and 7) and 12.8 ps at
  FF (banks 1 and 7), against the project's limit of 8 ps.
* The top's sign-off figures are not yet recorded.
* The views were last built and read back on top run 28 and bank run 20
  (hand-off run 1), so the top's views carry run 28's timing misses.
* The bank is under and the spine twice its size estimate, with
  ``QUEUE_DEPTH`` at 8.
* Four mutants survive the bench; none changes an output under the port
  sequences that the interface allows.
