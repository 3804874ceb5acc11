==================================================
Bench run 6: defect events at both ``aclk`` phases
==================================================

``cfm_defect_irq`` passes each defect event from ``clk`` to ``aclk``
through a hold stage. An event in the ``clk`` cycle that begins at an
``aclk`` edge is held for one more cycle, so that the pending and
first-defect registers see it at the next ``aclk`` edge (Barathea-CFM
specification, section 5.3). Since the ``clk`` input register stage of the
unit (RTL freeze record, section 3.2), every defect event of the bench
reached the unit in the second ``clk`` cycle of an ``aclk`` period, where
no hold is needed. A copy of the RTL with the hold stage disabled passed all
12 bench runs, while before that change a fault of the same kind
(``after_aclk_edge`` stuck at 0) was caught by ``test=resets``.

1. Cause
========

Defect events come only from sweeper visits. The sweeper owns slot 64 of
every 128 ticks, the ticks count from the edge that releases the core reset,
and that release reaches the ticks through a fixed number of register stages
(Barathea-CFM specification, sections 2.2, 3.1 and 3.5). Every event of one
core-reset period therefore lies an even number of ``clk`` cycles from
every other, and the ``aclk`` level at the edge that releases ``rst_n``
sets its phase. Every defect event of the bench reached the unit in the
second ``clk`` cycle (RTL freeze record, section 3.2), so every release
that was followed by a defect event came at one ``aclk`` level.

2. Change
=========

``test=resets`` now ends with two more core resets of the minimum length
(16 ``clk`` cycles), one released with ``aclk`` at 0 and one with ``aclk``
at 1. The bench checks the level at each release. After each, with the
walk ended, every bank gets two endpoints whose sessions are written with
defects set and ``ack`` at 0, and with interval code 4, so that the sweeper
sends an event at each visit and sets no new flag. The second endpoint of
each bank is visited about 1,000 cycles after the first. The flags cover
all seven non-zero combinations of ``loc``, ``error_ccm`` and ``rdi`` and
differ between the two levels in every bank, so a DEFECT_FIRST left from
the first level cannot pass at the second.

The expected values follow the Barathea-CFM interface, section 7. The
bench's own model (``check_irq``) is compared at each step as well. The
steps and the values checked at each level are listed below.

==============================  =============  =============  ===============================
Step                            IRQ_ENABLE     IRQ_PENDING    DEFECT_FIRST, ``irq``
==============================  =============  =============  ===============================
Sessions written, no visit      0xA5           0x00           ``irq`` 0
First visits                    0xA5           0xFF           first endpoint and flags of
                                                              every bank, bit 31 set; ``irq`` 1
Odd banks cleared, no ack       0xAA           0x55           odd banks keep their fields with
                                                              bit 31 at 0; ``irq`` 0
Second visits                   0xAA           0xFF           even banks keep the first
                                                              endpoint, odd banks hold the
                                                              second; ``irq`` 1
Every bank cleared              0x00           0x00           ``irq`` 0
==============================  =============  =============  ===============================

A lost event leaves a pending bit at 0, ``irq`` at 0 and DEFECT_FIRST
without bit 31 or with the wrong endpoint, so each of the three checks
fails on it. The run takes about 6,000 cycles more, 28 us against 23 us,
within its watchdog of 40,000 cycles.

The bench list in ``design.json`` already holds twelve runs, the most that
sign-off takes, so the sequence is part of ``test=resets`` and the list is
unchanged. No RTL file changed.

3. Failing demonstration
========================

The RTL and bench were copied outside the repository, and the hold stage of
the copy was disabled by loading ``hold_valid_q`` with ``'0`` in place of
``defect_valid_q & {BANKS{after_aclk_edge}}``. The copy's ``test=resets``
failed with 57 errors, all at the release with ``aclk`` at 1. The release
with ``aclk`` at 0 passed, since its events need no hold, which also shows
that the two releases put the events in different phases. The other eleven
runs passed on the copy. The copy was built with Verilator alone and each
run was started by hand with the plusargs of ``design.json``, not through
``signoff``. Some lines of the failing run are below.

::

    resets: rst_n released at aclk 0, defect visits near cycles 27249 and 28273
    irq aclk 0, after the first visits: IRQ_PENDING ff, model ff, 8 banks settled, irq 1
    irq aclk 0, after the second visits: IRQ_PENDING ff, model ff, 8 banks settled, irq 1
    resets: rst_n released at aclk 1, defect visits near cycles 30286 and 31310
    irq aclk 1, after the first visits: IRQ_PENDING 00, model ff, 8 banks settled, irq 0
    ERROR cycle 30649: aclk 1, after the first visits: IRQ_PENDING[0] is 0, expected 1
    ERROR cycle 30655: aclk 1, after the first visits: DEFECT_FIRST0 is 0000100a, expected 8000600a
    ERROR cycle 30797: register 04c reads 00007613, expected 0000260a under mask ffffffff
    ERROR cycle 31557: aclk 1, after the second visits: DEFECT_FIRST1 is 00005213, expected 80003213
    BENCH FAIL 57 errors

On the repository's RTL the same run passes, with IRQ_PENDING ``ff`` against
the model's ``ff`` and ``irq`` 1 after both sets of visits at both levels.

4. Result
=========

The figures before and after the change are compared below. Both runs are
on the RTL of commit 13f8787, which no later commit up to 8e9326d
changes. The row of the disabled hold stage before
the change is that of the RTL freeze record, section 3.2.

==================================  ======================  ======================
Figure                              Before                  After the change
==================================  ======================  ======================
Bench runs passing                  12 of 12                12 of 12
Hold stage disabled in a copy       12 of 12 pass           ``test=resets`` fails
``desc_per_kcycle``                 3058                    3058
``hot_bank_desc_per_kcycle``        492                     492
``latency_uncontended_max``         12                      12
``latency_bank_spread``             0                       0
Lines covered                       100 %, 890 of 890       100 %, 890 of 890
Branches covered                    98.425 %, 375 of 381    98.425 %, 375 of 381
Mutants caught, all                 29 of 30                29 of 30
Mutants caught, control             18 of 20                18 of 20
Bench simulation time               7.1 s                   7.9 s
==================================  ======================  ======================

The runs used the commands below and printed the lines that follow.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/tbphase_before
    signoff run signoff/cfm_top.toml --only lock,design,bench -j 2 --out build/signoff/tbphase
    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/tbphase

Before:

::

    PASS  coverage     3 of 3 items passed, 236 s
    PASS  bench        16 of 16 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 826 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    figures: bench_desc_per_kcycle=3058 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

After, bench alone:

::

    PASS  bench        16 of 16 items passed, 126 s
    figures: bench_desc_per_kcycle=3058 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

After, with coverage and mutants:

::

    PASS  bench        16 of 16 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 953 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    figures: bench_desc_per_kcycle=3058 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

The simulation time is the tool's ``rtl_simulation_s`` figure, summed over
the twelve runs. The six uncovered branches are the same before and after,
and every mutant has the same verdict. The draw's one mutant in the unit
(No. 14, the held data of a bank while it is not loaded) is proved
equivalent, so the mutant figures do not measure this test.

5. Not checked
==============

A doubled event, one taken at two consecutive ``aclk`` edges, changes no
register unless a clear of that bank lands between the two edges. The
Barathea-CFM interface gives no latency from a visit to IRQ_PENDING, so the
test times no clear that closely, and a doubled event is not caught. The
test checks the RTL only; gate simulation and the bank's own bench were not
run. No probe inside the unit was used to count events by phase. The phase
of each release follows from section 1, and the failing copy loses the
events of one release only.
