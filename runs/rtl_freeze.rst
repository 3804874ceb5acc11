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
