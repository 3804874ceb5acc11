==========
RTL freeze
==========

The RTL is frozen at commit ``f4e2ad2`` (rtl/ tree ``7c95c26``), the
indirect engine's row select written with generate loops. Bank runs 17 and
18 and top run 19 were built from this logic. Top run 19's netlist was
synthesized from the text before that commit, whose logic Yosys proved
equal to it (1,054 points).

1. Outline at freeze
====================

The outline of each level follows from the bank at 52% utilization, as
derived in the specification (4.2 Bank outline and 8.1 Outline). The
figures below are the die and core of each level as built.

=========  ======================  ======================  ==============  ===============
Level      Die                     Core                    Die area        Run
=========  ======================  ======================  ==============  ===============
cfm_bank   74.952 x 185.76 um      70.632 x 181.44 um      13,923.1 um2    bank runs 17, 18
cfm_top    237.924 x 789.48 um     235.764 x 787.32 um     187,836.2 um2   top run 19
=========  ======================  ======================  ==============  ===============

The bank placed at 51.96% (bank run 17) and 52.00% (bank run 18). The top
is 1:3.3 rather than 1:4, because the spine is 72 um wide (specification
8.1). These die areas are the goals on ``die_area_um2`` from here on.

2. What the freeze covers
=========================

The bench passes 16 of 16 runs on the frozen RTL with 100% of lines and
98.4% of branches covered, and ``make ci`` checks coverage against 90% on
every landing. The bank is signed off (bank run 18). The top's open
items at the freeze are its setup on the global routes' parasitics, its
hold after the tree, and the rest of its sign-off (top route record 2,
``signoff/pending``). Each is planned as a floorplan, clock tree or ECO
fix, with no RTL change. An RTL change after the freeze needs a failing
report, test or review row as its reason, and is recorded below.

3. Changes after the freeze
===========================

3.1 Indirect result registered beside the AXI4-Lite slave
---------------------------------------------------------

The routed top of release runs 2 and 3 misses setup at sign-off by 91.8 ps
at SS in ``func`` mode over 365 endpoints (top route records 7 and 8). The
worst path runs from the indirect engine's result sequence number to the
enable of the AXI4-Lite slave's data clock gate, and the other failing
paths are crossings of the same kind from ``clk`` into the slave. The
sign-off line is below.

::

    fail setup/func/SS: -0.091846 ns (at least 0), u_indirect/rsp_seq[0]$_SDFFE_PN0P_/QN to
         u_axi_regs/u_data_gate/u_icg_1/ENA; 365 of 25048 endpoints miss, by 9.326 ns in all

``rsp_valid``, ``rsp_seq``, ``rsp_data`` and ``engine_idle`` left
``u_indirect`` as register outputs and went straight into the slave's
logic: the sequence compare (``cmd_end_result``), the data word load
(``result_load``), the gate enable (``data_enable``), the write response and
STATUS.busy. A path from ``clk`` to ``aclk`` has one ``clk`` period. The
engine is placed in the middle of the spine and the slave in the north guide
box, about 440 um apart on the 1:4 outline, and the wire, the compare and
the clock gate's early check did not fit in 889 ps.

``cfm_axi_regs`` now registers ``rsp_valid``, ``rsp_seq`` and
``engine_idle`` at every ``aclk`` edge (``rsp_valid_q``, ``rsp_seq_q``,
``engine_idle_q``), and ``rsp_data`` at every ``aclk`` edge while a command
is in progress (``rsp_data_q``, behind a new clock gate ``u_result_gate``
enabled by ``cmd_busy_q``). Every decision of the slave reads these copies,
which stand in the north guide box with the rest of the slave. The long wire
is then a register-to-register path with no logic, and the compare and the
gate enable are paths of one ``aclk`` period inside the box. No timing
exception is used. Module, instance and port names are unchanged, and no
other RTL file changed.

The crossing needs nothing beyond ordinary timing, because the engine sets
``rsp_valid``, ``rsp_seq`` and a read's data word on one ``clk`` edge and
holds all three until it starts the next command. That start needs a new
``cmd_seq``, which the slave issues only after it has taken the result, so
the copies taken at one ``aclk`` edge always come from one engine edge.
``idle`` changes on the same edge as the result, so STATUS.busy never falls
before the command ends. After ``aresetn`` alone the idle copy follows the
engine within one ``aclk`` cycle, inside the slave's own reset, so the wait
for an idle engine is unchanged. After ``rst_n`` alone the copies take the
engine's reset values long before the clear walk ends and STATUS.ready
rises. The minimum reset lengths (specification 2.3) are unchanged.

Every command that reaches the engine now ends one ``aclk`` cycle later. In
``test=handover`` a counter write takes 21 ``clk`` cycles from the IND_CMD
handshake to its answer, against 19 on the frozen RTL. The Barathea-CFM
interface gives no latency for indirect commands, so neither it nor the
bench changed. The specification describes the structure in sections 3.6
and 5.3. The workload figure moved by one because the indirect commands
that set that run up end later, which shifts its measured window against
the sweeper's slots.

The figures before and after the change are compared below. The frozen
RTL's bench and coverage figures come from a bench and coverage run of the
frozen RTL with the current bench, and its mutant figures from bench
mutants run 4. The figures after the change come from the bench, coverage
and mutant run after the freeze.

==================================  ======================  ======================
Figure                              Frozen RTL              After the change
==================================  ======================  ======================
Bench runs passing                  12 of 12                12 of 12
``desc_per_kcycle``                 3057                    3058
``hot_bank_desc_per_kcycle``        492                     492
``latency_uncontended_max``         12                      12
``latency_bank_spread``             0                       0
Counter write, IND_CMD to answer    19 cycles               21 cycles
Lines covered                       100 %, 877 of 877       100 %, 883 of 883
Branches covered                    98.417 %, 373 of 379    98.417 %, 373 of 379
Mutants caught, all                 29 of 30                29 of 30
Mutants caught, control             18 of 20                18 of 20
Survivors                           No. 28, 93 and 106      No. 28, 93 and 106
==================================  ======================  ======================

The run after the freeze used the command below and printed the lines that
follow.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/rtlfix

    PASS  bench        16 of 16 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 596 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    figures: bench_desc_per_kcycle=3058 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

The six uncovered branches are the same as on the frozen RTL. The mutant
draw put no mutant in the new registers. With the enable of
``u_result_gate`` tied to 0 in a copy of the RTL, ``test=indirect`` and
``test=handover`` failed on their read results (210 and 100 errors), so the
bench sees the data copy. The four-state run passes
(``FOURSTATE PASS``, lane ready 267 cycles after release), and the model's
self-test passes 25 of 25 cases.

Synthesis, gate simulation, equivalence, the crossing check and the layout
have not been run on the changed RTL, so its setup at sign-off is not yet
known. The slave gains 132 ``aclk`` flops and one clock gate, so scan chain
8 will be longer than its 376 flops of scan flush run 1.

3.2 Defect events registered at the interrupt unit
--------------------------------------------------

Top run 26, on the 1:4 outline, misses setup after the placement repair by
76.9 ps at SS. The worst endpoints are the first-defect registers of
``u_defect_irq`` (``aclk``), reached from the crossbar's defect event
registers (``clk``). The repair's last line is below.

::

    final |      23 |     267 |       34 |     11 |    16 |    +0.0% |  -76.933 |   -21442.8 |     -884.7 |     18 | u_defect_irq/defect_first\[105\]$_SDFFE_PN0P_/D

An earlier placement of the same RTL timed the same path at -11.3 ps. Its
report shows two long wires, one on each side of the event logic.

::

    Startpoint: u_crossbar/defect_valid[7]$_SDFF_PN0_
    Endpoint: u_defect_irq/defect_first[111]$_SDFFE_PN0P_
         2   21.9   37.5  184.9 1263.0 v u_defect_irq/wire34116/Y (BUFx16f_ASAP7_75t_SL)
         2    3.8   71.8   81.7 1344.8 ^ u_defect_irq/_1019_/Y (OAI21x1_ASAP7_75t_SL)
         1   23.3   37.0  173.6 1560.9 ^ u_defect_irq/wire27297/Y (BUFx12f_ASAP7_75t_SL)
                                 -11.3   slack (VIOLATED)

``cfm_defect_irq`` took ``defect_valid`` and ``defect_data`` from the
crossbar's return registers straight into its event logic (``event_valid``,
``event_data``, ``pending_kept``) and on into the ``aclk`` pending,
first-defect and ``irq`` registers. A path from ``clk`` to ``aclk`` has one
``clk`` period. The same ``aclk`` registers also take the AXI4-Lite
slave's clear and enable writes from the north end, so wherever the unit
was placed, one side of the logic had a long wire.

The unit now registers ``defect_valid`` and ``defect_data`` on ``clk`` at its
input (``defect_valid_q``, ``defect_data_q``), ahead of the existing hold
stage, and every later stage reads these copies. The valid copy has the
unit's synchronous reset and the data copy no enable, since the crossbar
holds its data between events. The run from the crossbar is then a path of
one ``clk`` period with no logic. The capture into the ``aclk`` registers is
a path of one ``clk`` period inside the unit, and the unit's paths to and
from the slave have one ``aclk`` period. No timing exception is used.
Module, instance and port names are unchanged, and no other RTL file
changed.

The hold stage works on whatever event stream reaches it, so a uniform
delay of one cycle cannot lose or double an event. An event in the first
``clk`` cycle of an ``aclk`` period is held for one cycle, and the ``aclk``
registers take the held event and the event of the second cycle together,
the held one first for DEFECT_FIRST. Each ``aclk`` edge therefore takes the
events of exactly the two ``clk`` cycles before it. The valid copy is
cleared by ``rst_n`` with the hold stage, and ``aresetn`` alone still drops
the events that arrive while it is asserted. The minimum reset lengths
(specification 2.3) are unchanged.

Each event now reaches IRQ_PENDING, DEFECT_FIRST and ``irq`` one ``clk``
cycle later, at the third or fourth ``clk`` edge after the bank's
``defect_valid`` cycle begins. The Barathea-CFM interface (section 7,
Registers) gives no latency for defect events, so neither it nor the bench
changed. The specification states the path and the latency in section 5.3.

The figures before and after the change are compared below. The figures
before it are those of section 3.1 after its change.

==================================  ======================  ======================
Figure                              Before                  After the change
==================================  ======================  ======================
Setup after placement repair, SS    -76.9 ps (top run 26)   not run
Bench runs passing                  12 of 12                12 of 12
``desc_per_kcycle``                 3058                    3058
``hot_bank_desc_per_kcycle``        492                     492
``latency_uncontended_max``         12                      12
``latency_bank_spread``             0                       0
Defect event to IRQ_PENDING         2 or 3 ``clk`` edges    3 or 4 ``clk`` edges
Lines covered                       100 %, 883 of 883       100 %, 890 of 890
Branches covered                    98.417 %, 373 of 379    98.425 %, 375 of 381
Mutants caught, all                 29 of 30                29 of 30
Mutants caught, control             18 of 20                18 of 20
Survivors                           No. 28, 93 and 106      No. 28, 93 and 106
==================================  ======================  ======================

The run after the change used the command below and printed the lines that
follow.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/rtlfix2

    PASS  bench        16 of 16 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 592 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    figures: bench_desc_per_kcycle=3058 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

The draw moved in ``cfm_defect_irq``. Its mutant No. 14 now inverts the
held data of a bank while it is not loaded, which the tool proved changes
no output, and No. 30 takes its place. The draw before the change had
``after_aclk_edge`` stuck at 0 as No. 15, caught by ``test=resets``. With
the hold stage disabled in a copy of the changed RTL, all 12 bench runs
still pass. Every defect event of the bench now reaches the unit in the
second ``clk`` cycle of an ``aclk`` period, where no hold is needed, and
before the change every one came in the first. The bench therefore checks
one phase only, and a run that releases ``rst_n`` at the other ``aclk``
phase is needed to cover the hold stage again. A simulation of the unit
alone, not kept in the repository, drove random events in every cycle with
random clears and enable writes (about 400,000 events in each of three
seeds, split evenly between the two phases) and matched a model that takes
each event at the first ``aclk`` edge at least two ``clk`` edges after the
cycle in which it reaches the unit, with no error. The same simulation
fails with the hold stage disabled, and with the unit before the change.

The four-state run passes (``FOURSTATE PASS``, lane ready 267 cycles after
release), and the model's self-test passes 25 of 25 cases.

Synthesis, gate simulation, equivalence, the crossing check and the layout
have not been run on the changed RTL, so its setup after placement is not
yet known. The placer must still keep the unit's ``aclk`` registers beside
its new input registers, since only that side of the unit has a full
``aclk`` period to the slave. The unit gains 104 ``clk`` flops, which join
the spine's ``clk`` scan chains.

3.3 Acknowledge names the defects shown
---------------------------------------

An indirect acknowledge set the session's ``ack`` bit whatever defects were
set at its slot, so ``error_ccm`` or ``rdi`` rising after the event, or a
later visit's flags hidden behind a set pending bit, were covered without
ever being reported (design review DR-28). The acknowledge's data word now
names the defects shown, in DEFECT_FIRST's flag layout (IND_DATA0 [14:12]),
and ``cfm_rmw`` sets ``ack`` only if every defect set at the slot is among
them (``ack_covers``). The data word already reached the bank with every
indirect command, so no port changed and only ``cfm_rmw`` and the package
(``ACK_SEEN``) changed.

The bench's acknowledge flow (at the end of ``test=indirect``) fails on the
RTL before the change with 40 errors, ``test=bank`` with 5, and both pass
after it; all 12 bench runs and the bank bench pass, with lines covered at
100% (890 of 890) and branches at 98.4% (375 of 381).

3.4 IRQ_PENDING clear takes the byte 0 strobe
---------------------------------------------

``cfm_axi_regs`` cleared pending bits whatever ``s_axi_wstrb`` held, where
the interface asks for the byte 0 strobe (DR-29). ``pending_clear`` now
takes ``w_strb_q[0]``, as the IRQ_ENABLE write already did. The strobe test
at the start of ``test=review`` fails on the RTL before the change with 23
errors and passes after it.

3.5 Lane ready gated by the reset pin
-------------------------------------

With clear arcs traced in the constraints, the path from ``rst_n`` to each
``laneN_req_ready`` ran through the lane front's ready synchronizer and the
ready register's clear, and read 538 to 668 ps at SS on top run 32's global
route against a bound of 489 ps (DR-30). The hold repair also could not
mend the removal checks at those clears without lengthening the path. The
lane front now drives ``req_ready = ready_q & arst_n``, with ``arst_n`` the
pin itself. ``ready_q`` lost its asynchronous clear and its synchronizer
(``u_ready_reset``), and is cleared by the synchronous reset through
``ready_next`` within five edges, long before the pin can be released. The
top loses eight unscanned flops, so the lane ready registers join the scan
chains. In zero-delay simulation the output falls at the same instant as
before, and ``test=resets``, ``test=review`` and ``test=latency`` pass on
the changed RTL.

3.6 Lane ready gate drives the output alone
-------------------------------------------

Top run 35's crossing check at sign-off found that ``rst_n`` reached the
enables of 29 clock gates and each lane's ``lookup_ce`` and ``ready_q``
without a synchronizer (DR-32). The lane front read its gated output
``req_ready`` in ``accept`` and in the enable of the E0 data registers, so
the pin of section 3.5 entered the accept logic. The change was first made
as an ECO on the routed top, with ``rtl/`` kept as it built run 35 and the
change as a patch (``eco/cfm_lane_front.patch``). The top built since top
run 38 is synthesized with the change, which is now in ``rtl/`` (the
patch's text, applied once). With it the lane front reads ``ready_q`` in
both places and only ``req_ready`` is gated by the pin. The port and its
timing are unchanged. Between the pin's fall and the synchronous reset, four
edges later, the register may still take a request whose sender saw ready
low. That request is in E0 to E2 when the synchronous reset clears it, so no
response leaves for it, and the sender offers it again after reset.

In zero-delay simulation the ports behave as before, so no bench run can
tell the two apart. The check that failed before the change is sign-off's
crossing check on the routed top. All 16 bench runs and coverage pass on
the patched RTL. The finished tops of top runs 35 and 37 took the change
by a netlist patch in their ECO round (``flow/eco_lane_ready.tcl``), which
moved four gate inputs and eight loads off the pin (top route record 14).
