==================================
Barathea-CFM specification
==================================

Barathea-CFM is an Ethernet OAM/CFM maintenance-point interceptor for 4,096
maintenance endpoints (MEPs) in a carrier switch ASIC. It is built on ASAP7
for a core clock of 1.125 GHz (0.889 ns) at SS, 0.63 V, 100 C. Four lanes
deliver descriptors, each of which is classified against the lane's MA table,
updates one endpoint's counters and session state in one of eight banks, and
is answered on its own lane a fixed number of cycles after its bank slot.
The ports, fields and registers are given in the Barathea-CFM interface
document. This document gives the clocking, resets, pipeline, scheduling
rules, floorplan and budgets.

1. Organisation
===============

The top level ``cfm_top`` holds the spine and eight instances of the bank
partition ``cfm_bank`` (``u_bank_0`` to ``u_bank_7``). The spine contains the
four lane fronts with their MA tables, the scheduler, the request fan-out,
the response crossbar, the AXI4-Lite slave, the indirect access engine, the
defect interrupt logic and the reset synchronizers. Each bank holds 512
endpoints in two macro pairs. Each pair is one 256x128 counter macro and one
256x64 session macro at the same address.

The 36 macros are listed below.

================  =====  ===============================  ======================
Macro             Count  Instance                         Contents
================  =====  ===============================  ======================
fakeram_256x128   4      ``u_ma_table_N/u_sram/u_macro``  MA table of lane N
fakeram_256x128   16     ``u_bank_B/u_cnt_sram_P/...``    Counters of pair P
fakeram_256x64    16     ``u_bank_B/u_ses_sram_P/...``    Sessions of pair P
================  =====  ===============================  ======================

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks are listed below. ``aclk`` is divided from ``clk`` outside the
block and rises at every second rising edge of ``clk``. The two clocks are
synchronous, so every path between them is timed.

=======  =========  ================================================
Clock    Period     Domain
=======  =========  ================================================
clk      0.889 ns   Everything except the AXI4-Lite slave
aclk     1.778 ns   ``cfm_axi_regs`` and the AXI side of ``cfm_defect_irq``
=======  =========  ================================================

2.2 Reset structure
-------------------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
passes through its own ``cfm_reset_sync``: two registers with asynchronous
clear, then two plain registers. Each ``laneN_req_ready`` is forced low by
the ``rst_n`` pin itself, through a gate at the lane front's output that no
register reads. The AXI4-Lite ready and valid outputs are forced low by the
asynchronous output of the ``aclk`` domain's synchronizer, which falls with
``aresetn``; the ``clk`` domain's asynchronous output drives nothing. Every
other register resets synchronously from the plain registers' output, so
neither edge of the synchronous reset is ever asynchronous to the registers
that sample it. In test mode both outputs follow the reset pin.

The synchronous core reset reaches the scheduler's tick counter and each
bank's internal reset register through three register stages (one at the
spine centre, one at the bank's row, one inside the bank). All banks and the
scheduler therefore leave reset on the same edge, and their tick counters are
equal in every cycle.

Each domain passes its reset state to the other as a registered level. The
``aclk`` side sees ``core_reset`` and the ``clk`` side sees ``axi_reset``.

2.3 Reset lengths and behaviour
-------------------------------

The minimum reset lengths are given below. Both clocks must run during a
reset.

=========  ===============================  =================================================
Reset      Minimum length                   What must clear
=========  ===============================  =================================================
rst_n      16 ``clk`` cycles (8 ``aclk``)   Synchronizer (2), retiming (2), distribution (3),
                                            the bank input registers (1) and the ``aclk``
                                            side's view of ``core_reset`` (2 ``aclk``)
aresetn    8 ``aclk`` cycles (16 ``clk``)   Synchronizer (2), retiming (2), the ``clk`` side's
                                            view of ``axi_reset`` (2 ``clk``)
=========  ===============================  =================================================

``rst_n`` alone resets the ``clk`` domain, and after release a clear walk
writes zero to every row of all 36 macros (256 cycles). Lane ``ready`` is
low from the edge at which ``rst_n`` falls until the walk ends. It is set at
the edge that ends tick 260, so the first descriptor is taken in tick 261.
The AXI registers, pending bits and the interrupt enable keep their values.

The synchronous reset reaches the lane outputs at the fourth ``clk`` edge
after ``rst_n`` falls, so responses can still leave at the first three. At
the fourth, ``laneN_rsp_valid`` falls and ``laneN_rsp_data`` can change once
more. The response data registers are not cleared, so ``laneN_rsp_data``
then holds until the next response. A descriptor that has not been answered
by the fourth edge gets no response. An indirect command whose write
response becomes valid by the fifth ``clk`` edge after ``rst_n`` falls ends
with OKAY, a read with the entry as it stood before the reset. A later one
ends with SLVERR, and new commands get SLVERR until STATUS.ready is 1.

``aresetn`` alone clears the AXI4-Lite slave, IRQ_PENDING, IRQ_ENABLE and
DEFECT_FIRST, and holds ``irq`` low. The AXI ready outputs are low from the
edge at which ``aresetn`` falls until the slave has left reset. Lane traffic
continues. An indirect command that has reached ``cfm_indirect`` completes in
the ``clk`` domain, but its result is dropped, and the slave accepts a new
command only once ``cfm_indirect`` reports idle. Results carry a sequence
number, and the slave ignores one that does not match its command.

3. Pipeline
===========

3.1 Ticks and slots
-------------------

The scheduler and every bank count a tick, modulo 128, from the edge that
releases their reset. A slot is named by the tick of the cycle that ends at
its macro read edge. A bank operation at slot ``s`` reads the macro pair at
``s`` and writes it at ``s + 2``. A slot is carried modulo 32 on the request.

The edges of an uncontended descriptor are listed below. E0 is the edge at
which the lane accepts it.

=====  =========================================  =======================
Edge   Stage                                      Unit
=====  =========================================  =======================
E0     Lane input register                        ``cfm_lane_front``
E1     MA table read                              ``cfm_ma_table``
E2     MA entry register                          ``cfm_lane_front``
E3     Classified request register                ``cfm_lane_front``
E4     Reservation register                       ``cfm_scheduler``
E5     Fan-out register at the bank's row         ``cfm_request_fanout``
E6     Bank input register                        ``cfm_bank_queue``
E7     Macro read at slot ``s``                   ``cfm_bank_issue``
E8     Read data register                         ``cfm_rmw``
E9     Macro write, bank response register        ``cfm_rmw``
E10    Spine return register at the bank's row    ``cfm_response_crossbar``
E11    Lane output register                       ``cfm_response_crossbar``
=====  =========================================  =======================

The latency is counted from E0 to E11, 11 cycles when the earliest slot
``s = E4 + 3`` is free, and 12 at the 3 of 128 arrival phases at which that
slot meets the sweeper's read or write. A testbench that samples the ports at
the rising edge sees the acceptance at edge ``a`` and the response at edge
``a + L + 1`` for a latency ``L``. The same stages serve every bank.

The MA entry register (E2) is one of the two spare stages that the latency
limit of 13 leaves. It was added after the first placement of the top, where
the macro read, the entry select, the classifier and the buffer write did
not fit in one period. The other spare stage is unused.

The select of each lane output is known one cycle ahead from the lane's map.
The scheduler sends it one cycle early, and the crossbar registers it as a
one-hot select for every group of 32 output bits.

3.2 Lane front
--------------

The lane front never stalls between E0 and E3, and captures the MA entry at
E2 in every cycle that carries a descriptor. The classified request enters an
elastic buffer of eight entries, which is bypassed when empty. The ``ready``
output is a register ANDed with the ``rst_n`` pin, and the lane front's own
accept logic reads the register. It is 1 at an edge only if the buffer can take every descriptor in
E0 to E3 plus the one accepted at that edge, with no pop counted at that
edge. ``ready`` is also 0 while the asynchronous reset is asserted, before
the clear walk ends, and while the indirect engine holds the lane for an MA
access.

Each buffer entry also holds the request's bank decoded to one-hot, so that
the scheduler's bank requests start from the head register.

The eight entries are two head registers and a ring of six behind them. The
scheduler reads the current head, and the other head holds the next entry
when there is one. A pop turns the current pointer only, so the scheduler's
late ``head_pop`` reaches the pointer, its copies and the two valid flags,
and no clock gate enable. A head is loaded only while it is free at the
start of the cycle, from the ring when the ring holds an entry and from E2
otherwise. The current pointer has copies, each driving one group of the
output multiplexers.

3.3 Scheduler
-------------

The scheduler keeps, for each bank, a map of its macro port over ticks
``now`` to ``now + 20``, and for each lane a map of the slots at which the lane
expects a response. Each cycle it takes the head of each lane's elastic
buffer, and:

* gives each bank at most one new reservation, an indirect request first and
  then the lanes by a rotating priority;
* chooses for a bank request the earliest slot ``s`` from ``now + 3`` to
  ``now + 18`` at which the bank's port is free at ``s`` and ``s + 2`` and
  the lane has no response at ``s``;
* chooses for a lane-only request the earliest such slot that is free in the
  lane's map alone and, when its entry names a MEP, later than every slot
  that the lane holds at that MEP's bank, so that one lane's descriptors to
  one endpoint are answered in order;
* leaves a head in the buffer when no slot is free or when its lane already
  has ``QUEUE_DEPTH`` requests waiting at that bank, or all four of its
  lane-only entries in use (an entry is in use from its reservation until
  its answer has been selected, at ``s + 3``).

A request counts as waiting at its bank from its reservation until its slot.
A threshold write takes effect at ``s + 2`` like an entry write, and the
sweeper reads the table in its update cycle. A later search never takes a
slot that an earlier search of the same lane passed over at that bank, so two requests of one lane to one bank get increasing slots.
The port is busy at ticks ``64`` and ``66`` modulo 128 in every bank, the
sweeper's read and write, and the scheduler never reserves them. A lane never
has two responses in one slot, so the crossbar never meets two responses for
one lane.

One lane alone carries up to about one descriptor with a bank per cycle when
its descriptors spread over two or more banks, and one in two cycles at a
single bank. Its four lane-only entries hold its lane-only descriptors to
four in seven cycles, because an entry reserved at ``now`` with slot
``now + 3`` is free again from ``now + 7``.

The reservation register (E4) holds each lane's request with the slot found
at its head's bank, and each bank's grant as one bit per lane. The fan-out
register at the bank's row selects the granted lane's request. The indirect
engine's request is registered at the scheduler before the search, and the
grant is registered on its way back. A granted request is not seen again
until its registered copy has fallen.

3.4 Bank
--------

The bank input register (E6) holds at most one new request per cycle. Each
lane's request waits in that lane's queue of ``QUEUE_DEPTH`` entries until
the tick equals its slot. The queue head whose slot is the current tick is
issued. A head whose slot has passed (``slot - tick`` modulo 32 from 17 to
31) is discarded and sets the bank's sticky ``bank_error`` flag.

The update is one cycle from the read data register to the macro write port.
Two operations at ``s`` and ``s + 1`` on one entry would make the second read
the old value, because the first writes at ``s + 2``. The update logic
therefore takes the first operation's registered write data in place of the
read data. No other spacing needs forwarding, because ``s + 2`` is never a
read slot after ``s``. The sweeper and indirect accesses use the same pipeline
and forwarding.

3.5 Sweeper
-----------

The sweeper owns slot 64 of every 128 ticks in every bank, and visits entry
``k`` (0 to 511) in turn, so one sweep takes 65,536 cycles (58.254 us). It is
idle until the clear walk ends. After a core reset it visits entry 0 first,
at tick 320.

3.6 Indirect access and clear walk
----------------------------------

``cfm_indirect`` serves one command at a time. A counter, session or
threshold command is reserved as a bank slot ahead of the lanes and sent on
the bank's ``cfg`` port, and its answer returns on ``rsp_data`` with
``rsp_cfg``. An MA command holds the lane's ``ready`` low until E0 to E2 are
empty, then reads the row, merges the 32-bit entry and writes the row back
(two macro cycles). The other lanes do not stall.

The AXI4-Lite slave stands at the north end and the engine in the middle of
the spine, about 440 um apart. Every path between them crosses the two
clocks and has one ``clk`` period, so each side registers what it receives
before any decision. The engine registers the command's valid and sequence
number on ``clk``. The slave registers the engine's result, sequence number
and idle flag on ``aclk``, and its sequence compare, write response,
STATUS.busy and data word enable read only these copies. A read result and
its sequence number change on one ``clk`` edge and hold until the slave's
next command starts, so the copies taken at one ``aclk`` edge always belong
together. The copy adds one ``aclk`` cycle to every command that reaches the
engine.

After the core reset the spine and every bank run a clear walk that writes
zero to rows 0 to 255 of every macro, at ticks 0 to 255. The spine releases
the lanes and the indirect engine at tick 260.

4. Sizes
========

4.1 Cell counts
---------------

The cell counts of the first syntheses, and of the design as it stands, are
listed below against the requirements' estimates. ``QUEUE_DEPTH`` is set to
8, the value of the accepted range (2 to 8) that comes nearest the bank's
estimate. The bank is still 41% under its estimate at that depth, because
its logic is mostly the queues, the read-modify-write and the threshold
table, and no function has been added or cut to move the count.

=============  ==================  =================  ===============  ======================
Level          First synthesis     Now                Estimate         Run
=============  ==================  =================  ===============  ======================
``cfm_bank``   9,832 (depth 4)     14,210 placed      24,000           bank runs 1 and 7
                                   (depth 8)
Spine          38,189              34,462             17,000           top runs 1 and 11
                                   synthesized
=============  ==================  =================  ===============  ======================

The bank's count moves by about 1,050 cells for each step of
``QUEUE_DEPTH`` (7,704 at depth 2, 14,240 at depth 8, bank run 5).

The spine is twice its estimate. Most of it is the scheduler's slot maps
and search (8,677 cells), the crossbar (6,927) and the four lane fronts
with their elastic buffers (about 2,190 each), none of which can shrink
without a change of function.

4.2 Bank outline
----------------

The bank is sized at 52% utilization, measured as standard cells, taps and
macros over the core on the placed database before clock tree synthesis.
The four macros take 4,213 um2 (two of 16.72 x 84 um and two of
16.72 x 42 um). The counter column stands two 84 um macros on top of each
other, so the core is at least 168 um high plus its halos.

The bank's height is set by the top's outline (section 8.1) and its width
by the area. The core is 94 groups of eight rows high (203.04 um), and the
outline script takes the width from the synthesized cell area, the area
that the scan flops add, an estimate of the taps and an allowance for
placement repair, rounded up to a whole site. The allowance is 1.2% of
the synthesized cell area, which is what repair added on the placement of
bank run 15. The core starts 2.16 um inside the die at the north and south
edges, so that the macros, which stand flush with the core, have every M4
pin on the M4 track grid at both ends of the bank (bank run 12), and
1.08 um inside it at the east and west edges. With 2.16 um on every side
the die of a core 95 groups high came to 66.906 x 209.52 um (14,018 um2),
and one 94 groups high would be about 67.5 x 207.36 um (about 14,010 um2), both
over the 14,000 um2 that the bank may take.

The outline as built is given below (bank run 19).

==============================  ======================
Figure                          Value
==============================  ======================
Die                             65.394 x 207.36 um
Core                            63.234 x 203.04 um
Die area                        13,560 um2 (at most 14,000)
Core area                       12,839 um2
==============================  ======================

Utilization is held to 52% within 0.65 points, the step of one group of
eight rows on the earlier outline that was sized by aspect. With the
height fixed, one site column (0.054 of about 63 um) moves it by about
0.04 points. Bank run 17's outline, 74.952 x 185.76 um with a core
aspect of 2.57 (181.44 over 70.632 um), gave a top of 1:3.3.

Inside the east copy, the two counter macros stand in a column at the east
(outer) edge with their pins facing west. The two session macros stand at
the north and south ends of the west (inner) edge, mirrored so that their
pins face east. The bank's signal pins lie on the west edge between the
session macros on M4 and M6, grouped by interface. The request pins of the
four lanes are interleaved bit by bit, because the top drives each bit of
all four from one register, so the four pins of a bit stand within 0.6 um.
Macros carry a halo of 2.16 um.

5. Timing
=========

5.1 Corners and margins
-----------------------

Setup is met at SS, 0.63 V, 100 C and hold at FF, in both modes, with the
margins below. The SDC is written in ps and fF.

=================================  =================================
Margin                             Value
=================================  =================================
Setup and hold uncertainty         27 ps and 8 ps, both clocks
On-chip variation                  5%, early and late, cells and nets
Macros with a typical view only    10%, early and late
Port driver and load               ``BUFx4_ASAP7_75t_R``, 4 fF
=================================  =================================

5.2 Port budgets
----------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). The budgets of the top are listed below.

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
budget. Timed against ``clk`` they would reach the AXI outputs through the
reset synchronizers' test bypass, which is a path of neither mode.

The resets have no clock. Each is bounded from its port by one period of its
domain (889 ps for ``rst_n`` and 1,778 ps for ``aresetn``), with its hold and
removal checks cut. Clear arcs are traced, so the bound runs through the
synchronizers to the outputs that must fall with the pin. Where it ends at
an output port, the timer adds the port's output budget, so the lane
``ready`` outputs keep 489 ps from ``rst_n`` (through their gate) and the AXI
ready and valid outputs 800 ps from ``aresetn``.

Every bank port is registered on both sides of the boundary. Each gets 60% of
the period (533 ps) for the top's side, so the bank's own side of every port
path is 356 ps, inputs and outputs alike.

Both sides close their budget from their own mean clock arrival with the
full uncertainty. A port path that meets both budgets therefore keeps 27 ps
of setup and 8 ps of hold in flat timing only while a bank's port
registers and the spine registers that face them have mean clock arrivals
within 8 ps of each other. That offset is held at every corner, and since
ports run in both directions it binds either way.

5.3 Paths that bind
-------------------

The paths planned to bind are the MA macro read into the MA entry register,
the scheduler's reservation, the one-cycle counter update from the
read data register to the macro write port, the fan-out and return stages of
up to about 420 um (fan-out) and 500 um (return) on the 1:4 outline, and
the lane ports across a channel. The paths from the
indirect engine to the AXI4-Lite slave run about 440 um in one ``clk``
period with no logic, from the engine's result registers to the slave's
copies of them (section 3.6). The defect events run from the crossbar's
return registers to input registers of ``cfm_defect_irq`` in one ``clk``
period with no logic. Inside the unit, a hold stage keeps an event that
arrives in the first ``clk`` cycle of an ``aclk`` period, and the pending
and first-defect registers take the held and the current event at the next
``aclk`` edge, on a path of one ``clk`` period. An event is therefore in
IRQ_PENDING, DEFECT_FIRST and ``irq`` at the third or fourth ``clk`` edge
after the bank's ``defect_valid`` cycle begins, as the ``aclk`` phase falls.
The unit's paths from and to the AXI4-Lite slave have one ``aclk`` period.
The placed bank's
worst path runs from the tick counter through the queue slot compare, the
grant and the address select to a session macro's address pins
(bank run 7).

6. Scan and test
================

Every flop is a scan flop except the flops that an asynchronous reset
clears: the two asynchronous stages of each reset synchronizer. The top has
four of them (the core and AXI synchronizers), and the bank none. The flow swaps plain flops for
``SDFH`` scan flops and stitches the chains by location. Each stage inverts,
because ``SDFH`` has only ``QN``, and a chain of odd length ends on an
inverter. Every ``scan_out`` is driven by a buffer of its own.

The bank has four chains of about 980 flops. The top has nine. Chain ``k``
(0 to 3) starts at ``scan_in[k]``, passes through bank chain ``k`` of
``u_bank_0``, ``u_bank_2``, ``u_bank_4`` and ``u_bank_6`` in turn, then
climbs the spine's eastern ``clk`` flops to ``scan_out[k]`` on the north
edge. Chains 4 to 7 do the same through the west banks and the spine's
western flops. Each of these holds about 5,050 flops. Chain 8 holds the
``aclk`` flops of the spine, from and back to the north edge: 376 in scan
flush run 1, and 508 since the AXI4-Lite slave registers the indirect
engine's result (top run 26). No chain ends on a synchronizer's first stage.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` opens
every clock gate and makes both reset synchronizers follow their reset pins,
so the tester controls every reset. Both modes are timed at the functional
periods.

7. Power
========

The static IR drop limit of 3% per rail is shared as 1.0% inside a bank and
2.0% at the top, because the drops of the two levels add. The bank has M1
and M2 followpins and M5 and M6 straps, with its supply pins on M6. The top
has rails and M5 and M6 straps in the spine and channels, an M8 and M9 mesh
over the whole die, and M7 links down to the banks' M6 pins. Power enters at
modelled bumps on M9, each rail on a 50 um pitch. Each active 256x128 macro
is taken as 2.0 mW and each 256x64 macro as 1.2 mW.

8. Top-level floorplan
======================

8.1 Outline
-----------

The top is a north-south strip built around the bank's abstract. Its
width and height follow from the bank's size (``w_b`` by ``h_b``) and the
rules below.

======================  ========  ============================================
Rule                    Value     Reason
======================  ========  ============================================
Spine width ``S``       72 um     Between the two bank columns, for the middle band
Strip width ``s``       8 um      Outside each column, for the lane wires' vertical runs
Channel width ``c``     12 um     Between rows, for the lane wires (section 8.4)
End margin ``e``        5 um      North of row 0 and south of row 3
Core margin             1.08 um   Die edge to the first site and row
MA to bank gap          3 um      Room for the vias of the banks' M4 pins
Mouth clearance         40 um     MA macro to the middle channel
Row halo                2 um      Rows kept off every macro edge
======================  ========  ============================================

The die measures

* ``W = 2 s + 2 w_b + S``, rounded up to a pair of sites (0.108 um), and
* ``H = 2 e + 4 h_b + 3 c``, rounded up to a pair of rows (0.54 um).

The rounding is shared between the two strips and the two end margins.
The Barathea-CFM requirements (Floorplan) set the outline as a 1:4
north-south strip, because the slot between the two pipeline clusters
sets it, and the locked limits hold the aspect ``H / W`` between 3.96 and
4.04 and the die under 196,000 um2. With the other rules fixed, the
aspect is set by the bank's own shape. For a bank of area ``A`` at 52%
(about 13,560 um2 with the margins of section 4.2), ``H = 4 W`` gives
``4 h_b + 46 = 8 w_b + 352``, so ``h_b`` is about ``2 w_b + 76.5`` and the
bank about 65.4 x 207.4 um. The bank's core height moves in groups of
eight rows (2.16 um), and each group moves the aspect by about 0.06:

=================  =================  ====================  =======
Bank core height   Bank die           Top die               Aspect
=================  =================  ====================  =======
93 groups          66.09 x 205.20 um  220.2 x 866.8 um      3.94
94 groups          65.39 x 207.36 um  218.8 x 875.9 um      4.00
95 groups          64.75 x 209.52 um  217.5 x 884.1 um      4.06
=================  =================  ====================  =======

The bank is therefore 94 groups high. With the bank at 65.394 x 207.36 um
(bank run 19) the die measures 218.808 x 875.88 um (191,650 um2), an
aspect of 4.003.

The other lever was a narrower spine, with vertical buses on M7 over the
banks. At the old bank shape a 1:4 strip leaves the spine about 48 um.
The spine was first 48 um wide, as the architecture's estimate had it,
and the four MA macros then took 33 um of it over the middle 196 um,
where about 2,125 nets crossed about 2,150 vertical tracks on M3, M5 and
M7, and global routing overflowed there by 81,057 tracks (top run 14,
design review DR-20). The bank's aspect keeps the 72 um spine and its
about 3,700 tracks in that band, and leaves the rules above unchanged.

The longer strip costs wire. The rows' centres stand 109.7 um (rows 1 and
2) and 329.0 um (rows 0 and 3) from the middle channel, against 99.0 and
296.6 um on the 1:3.3 outline, and the north end, where the AXI4-Lite
slave stands, is 437.9 um from the middle, against 394.7 um.

8.2 Banks and channels
----------------------

Rows 0 to 3 run from north to south. Row ``r`` has its north edge at
``H - e - r (h_b + c)``. Bank ``2r`` stands east of the spine in row ``r``
(R0) and bank ``2r + 1`` west of it, mirrored about the vertical axis (MY),
so that both have their pins on the spine side. Channel ``k`` (0 to 2) lies
between rows ``k`` and ``k + 1``.

8.3 MA table macros
-------------------

The four 16.72 x 84 um macros stand beside the middle channel. Those of
lanes 0 and 1 stand on the spine's east side, 3 um from the east bank
column, in R0, so that their pins on the west edge face the centre. Those
of lanes 2 and 3 stand 3 um from the west bank column, mirrored (MY).
Lanes 0 and 2 start 40 um above the middle channel, lanes 1 and 3 end
40 um below it, which leaves the spine free of macros over 92 um around
the channel. With a clearance of 8 um the crossbar's 9,000 cells settled
between the southern macros, where the vertical tracks overflowed at the
mouth's southern edge and the global route's detours cost up to 1.7 ns
(top run 19). The macros block M1 to M4 only, so the banks' pins behind them
reach the spine over them on M5 and M6.

An 84 um macro cannot stand beside a bank clear of its pins, which take
46 to 161 um of the bank's 207 um edge (46 to 140 um of 186 um on the
1:3.3 outline), without covering a channel's mouth. On the 1:3.3 outline
the southern macro of lane 1 stood in front of 517 of bank 4's 615 signal
pins. On the third try of top run 22, their nets ran up to 600 um of
detours on M2 and M3 through the 3 um gap for 80 um of distance. Top run 23
moved the macros 12 um from the bank columns, so that 8 um of rows held the
row registers level with their pins, but the nets between those registers
and the spine's middle then crossed the macros on M6 alone, and the global
route stalled at about 2,600 tracks over, in the horizontal tracks over
lane 1's macro (top route record 5). The gap is therefore 3 um again, and
the router weighs resistance for the critical nets, which takes the long
ones up to M5 to M7. From top run 24 on, the spine between the southern
macros keeps no rows, so that the crossbar is placed elsewhere (top route
record 4, third try of run 22).

8.4 Pins
--------

The lane pins take the middle third of the long edges on M4, evenly
spaced, in the neighbor's order from north to south: ``laneN_req_valid``,
``laneN_req_ready``, ``laneN_req_data[0]`` to ``[95]``, ``laneN_rsp_valid``,
``laneN_rsp_data[0]`` to ``[127]``. Lanes 0 and 1 are on the east edge and
lanes 2 and 3 on the west edge, 454 pins to an edge, about 0.64 um apart.
The inputs of the northern lane of each edge (lanes 0 and 2) reach the
spine through channel 0, and those of the southern lane (lanes 1 and 3),
every lane output and ``req_ready`` through channel 1 (section 8.5). Each
half of channel 1 then carries 357 wires and each half of channel 0
carries 97, against about 720 horizontal tracks on M2, M4 and M6 once the
straps are counted (749 on the kit's M2 track grid without them). Pins in
front of a bank reach their channel on M5 and M7 in the strip, where up to
226 wires share about 265 tracks on the 1:4 outline.

The southern lanes' request pins stand 6 to 60 um north of channel 1 and
150 to 210 um north of channel 2. Through channel 2 their strip wires were
long enough that the repairs buffered them, and since the strip has no
rows, legalization took those buffers into the spine and the nets ran from
the pin into the spine, back to the channel's outer end and into the spine
again (top route record 11, section 2). For the same reason the lane pin
nets are kept as one wire from pin to port buffer from the clock tree on,
and the repairs buffer behind the port buffers.

The north edge carries, from west to east within the spine, ``scan_in``,
``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, the
AXI4-Lite ports, ``irq`` and ``scan_out``, on M5.

8.5 Placement guides
--------------------

The registers whose place the timing plan fixes are moved into guide boxes
after a free global placement, and detailed placement legalizes them there.
The same boxes as placement regions made global placement diverge, because
its wire length grew tenfold once the regions had converged.

===============  =======================================  =================================
Guide            Members                                  Boxes
===============  =======================================  =================================
North            AXI4-Lite slave and both reset           Full spine width at the north end,
                 synchronizers                            as deep as the cells' area at 25%
                                                          density
Row ``r`` pins   Registers within four cells of a pin of  1 um high, level with the mean of
                 bank ``2r`` or ``2r+1``                  the register's pins on the bank,
                                                          8 um deep beside that bank
Row ``r``        The rest of ``u_fanout_r``               8 um deep beside each bank of the
                                                          row, over its pins' span
Mouth 0          Input registers of the northern lane of  12 um deep and 88 um high at each
                 each edge                                end of the channel
Mouth 1          Output registers of every lane, input    12 um deep and 88 um high at each
                 registers of the southern lane of each   end of channel 1
                 edge
===============  =======================================  =================================

Every lane output uses the middle channel, so that each bank's return data
runs towards the middle only. With the outputs split over the three
channels by pin place, the return data of every bank ran both north and
south, and about 1,000 crossbar nets crossed the spine's middle band (top
run 14). The row registers stand level with the pins that they serve, so
that their wires cross from the pin into the spine and do not run along the
bank's edge.

Outside the spine's columns, rows are cut away except at the outer end of
each channel, the strip and the first 12 um of the channel, where the lane
port buffers stand. Without that the lane fronts' logic followed
the lane pins into the channels, and about 1,400 cells of lane fronts 1 and
3 stood along the middle channel, which carries every lane output (top run
19).

The lane fronts, the scheduler and the crossbar's selection logic are
placed freely, and settle in the middle of the spine around the MA macros.
The indirect engine and the defect interrupt logic are placed freely too,
unlike the architecture's plan of the north end. The engine's MA row access
is not registered for a run of up to 700 um, and neither were the defect
events from the rows before the unit had input registers for them (section
5.3). At the north end these paths missed the period by 165 to 807 ps (top
run 3's trials).

8.6 Power grid
--------------

The spine, channels and strips carry M1 and M2 followpins and M5 and M6
straps, as a bank does. An M7, M8 and M9 mesh covers the whole die, and
its M7 straps connect to the banks' M6 supply pins. The MA macros' M4
supply bars connect to the M5 straps over them.

=====  ========  ========  ========  =========================
Layer  Width     Spacing   Pitch     Use
=====  ========  ========  ========  =========================
M1-M2  0.018 um  --        0.54 um   Followpins
M5     0.12 um   0.072 um  5.4 um    Straps outside the banks
M6     0.288 um  0.096 um  5.4 um    Straps outside the banks
M7     0.544 um  0.32 um   10.8 um   Whole die, bank pins
M8     1.6 um    2.4 um    8.0 um    Whole die
M9     1.6 um    2.4 um    8.0 um    Whole die, bumps
=====  ========  ========  ========  =========================

Power enters at modelled bumps on M9. Each rail has a bump every 50 um in
both directions, and the VSS array is offset from the VDD array by 25 um
in both directions. A bump is a 16 um pad that feeds each M9 strap of its
rail under it at three points, 8 um apart. The static drop limit of 3% is
shared as 1.0% inside a bank and 2.0% at the top.
