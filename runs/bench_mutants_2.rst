========================================
Bench run 2: survivors of the bank draw
========================================

``signoff run signoff/cfm_bank.toml --only lock,design,bench,mutants -j 6``
draws mutants in ``cfm_bank`` and runs the top-level testbench against each,
with the mutation in every bank instance. The draw on the current RTL left
seven survivors. The testbench now catches two of them. The other five
change nothing that the top-level ports can show, for the reasons given in
section 3.

1. Result
=========

The bank configuration's figures before and after the bench change are
compared below. Both runs drew the same 51 mutants, one of them set aside
and replaced by rule.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Bench runs passing              12 of 12            12 of 12
Mutants caught, all modules     26 of 30            28 of 30
Mutants caught, control logic   17 of 20            17 of 20
Bench simulation time           5.9 s               6.1 s
``test=indirect`` run time      1.36 s              1.41 s
``test=resets`` run time        0.42 s              0.46 s
==============================  ==================  ==================

The tool's lines after the change::

    PASS  bench        15 of 15 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 98 s
        note: survivor 23 (all): rtl/cfm_bank_issue.sv:49: '~write_busy' stuck at 1, in the logic of u_issue.port_free
        note: survivor 30 (all): rtl/cfm_bank_queue.sv:111: '~rst_n' stuck at 0 in 'entry_write | ~rst_n', in the logic of u_queue_0.g_entry[4].u_clock_gate.en
        note: survivor 91 (control): rtl/cfm_bank_issue.sv:49: u_issue.port_free stuck at 1
        note: survivor 94 (control): rtl/cfm_rmw.sv:440: u_rmw.rsp_valid stuck at 1
        note: survivor 109 (control): rtl/cfm_bank_issue.sv:68: 'cfg_wait >= LATE_MIN' stuck at 0, in the logic of u_issue.cfg_late

The FIGURE lines are unchanged (``desc_per_kcycle`` 3057,
``hot_bank_desc_per_kcycle`` 492, ``latency_uncontended_max`` 12,
``latency_bank_spread`` 0).

2. Survivors now caught
=======================

The two mutants below are caught by ``test=indirect``.

=====  ==========================================  =============================================
No.    Mutation                                    Check that fails
=====  ==========================================  =============================================
12     ``defect_data[8]`` stuck at 0               DEFECT_FIRST0 reads 80001010, expected
                                                   80001110
18     ``s2_entry[1]`` stuck at 0 in the load of   Threshold read of bank 0 code 1 gives 6009,
       threshold code 1                            expected 201
=====  ==========================================  =============================================

Bit 8 of the defect event is bit 8 of the entry, which selects the macro
pair. No defect event from pair 1 was checked before. ``test=indirect`` now
writes a session of pair 1 in bank 0 (MEP 110) with its timer one below the
interval 4 threshold, waits for the visit, and checks IRQ_PENDING and
DEFECT_FIRST0 against the model before it acknowledges the defect.

With bit 1 of the entry held at 0, a write to threshold code 3 also loads
code 1. The bench wrote code 3 in every bank before but read code 1 only
earlier. Every code of every bank is now rewritten with its own value in
ascending order and then read back. The values of one bank are checked to
differ first, because a write that lands in a second code with an equal
value would not show. The existing threshold writes at sweeper visits
still check the effect of a threshold on loss of continuity.

3. Survivors that no port shows
===============================

3.1 Port free and late indirect access
--------------------------------------

Mutants 23 and 91 let the issue logic grant while a write (23) or also the
clear walk (91) owns the macro port. Mutant 109 keeps an indirect access
that has missed its slot pending, with no ``bank_error``. Each one changes
an output only when a lane head, an indirect access or the sweeper is due in
a cycle in which the port is not free, or when an indirect access is not
granted in its slot. The scheduler never creates either case:

* A bank operation at slot ``s`` is reserved only where the bank's port is
  free at ``s`` and ``s + 2``, and marks both busy (``cfm_scheduler.sv``
  lines 118 to 122 and 352). The write of every operation therefore lies in
  a cycle in which nothing else is due.
* Ticks 64 and 66, the sweeper's read and write, enter every bank map as busy
  (``cfm_scheduler.sv`` line 98), so no reservation meets the sweeper.
* Nothing is reserved before ``walk_done`` (``cfm_scheduler.sv`` lines 300 to
  305), and the sweeper is idle until the walk ends (``cfm_sweeper.sv``
  line 27). The reset clears every queue and the held indirect access, and
  requests reach the bank only from reservations.
* With no due head blocked, an indirect access is granted in its own slot,
  so ``cfg_wait`` never reaches 17 (``cfm_bank_issue.sv`` lines 66 to 68 and
  151). An access reaches the bank fewer than 17 cycles before its slot,
  so a wait of 17 to 31 means that the slot has passed.

Barathea-CFM specification, section 3.3, states the same rules, and
Barathea-CFM interface, section 3, says ``bank_error`` is never set in
normal operation. The bank-level proof cannot use these rules, because it
drives the bank's request ports freely.

3.2 Bank response valid
-----------------------

Mutant 94 holds the bank's ``rsp_valid`` at 1. Its only reader is the
response crossbar (``cfm_response_crossbar.sv`` lines 51 and 58):

* ``return_cfg`` is ``rsp_valid & rsp_cfg``. Both registers load from the
  same stage, and ``rsp_cfg`` implies ``rsp_valid``, so it is unchanged.
* ``return_data`` then loads the bank's ``rsp_data`` in every cycle.
  ``rsp_data`` changes only at the edge that also raises ``rsp_valid``, or
  clears at the bank's reset, so ``return_data`` differs only after a reset
  and before the bank's next response. The crossbar reads it only in the
  cycle that the scheduler selects for a new response of that bank, and
  both the scheduler and the crossbar reset no later than the bank.

No lane output or indirect result can therefore differ. A check of the
bank's own ``rsp_valid`` needs a bench of ``cfm_bank`` itself.

3.3 Queue entry clock gate (DR-11)
----------------------------------

Mutant 30 removes the reset from the clock-gate enable of entry 4 of lane
0's queue, so that entry keeps its request through ``rst_n``. The entry is
read only through ``entry_data[read_ptr]`` while ``count`` is not 0
(``cfm_bank_queue.sv`` lines 92 to 94), and ``count``, ``read_ptr`` and
``write_ptr`` reset at the same edge (lines 52 to 79). Every entry from the
read pointer up to the write pointer has therefore been written since the
reset, and an entry's old contents are never read. The design does not
clear the entries either: with the gate enabled during reset, entry 4 loads
the input register, whose last request survives as well.

``test=resets`` did not land a reset on a bank-0 queue that held requests.
A probe run outside the bench showed every queue of bank 0 empty at the
reset of the step named "rst_n alone with full queues". The test now adds
one reset for each lane while that lane alone sends bank operations to an
endpoint of bank 0. The lane is held back by the bank (31 or 32 descriptors
taken in the last 64 cycles of ``test=resets``, checked against 40), and after the walk the
endpoint must read zero, take eight new descriptors and read back as the
model expects. The probe run showed six of the eight entries occupied at
each of the four resets, entry 4 among them. The other two are free because
``QUEUE_DEPTH`` counts a request as waiting from its reservation, two cycles
before it reaches the queue.

With mutant 30 written into a copy of the RTL for ``u_bank_0`` alone, the
probe in ``test=resets`` showed entry 4 still holding a request of lane 0 (tag 0c) after the reset with ``count``
at 0, and all twelve runs passed. Without the mutant, entry 4 held tag 0e
from the input register, and the runs passed too.

4. Not checked
==============

Gate-level simulation was not run, so the new reset step has been checked
on RTL only. The four-state run does not contain it. The queue occupancy
figures come from a probe that reads bank signals and is not part of the
bench. Mutants were drawn with the tool's default seed only. No bench of
``cfm_bank`` alone exists, so the bank's own ``rsp_valid`` is not checked
in any cycle.

5. Top configuration
====================

``signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 6``
was run once after the change. Its results are listed below.

==============================  ==========================================
Item                            Result
==============================  ==========================================
Bench runs passing              12 of 12
Lines covered                   100%, 854 of 854
Branches covered                98.4%, 364 of 370
Mutants caught, all modules     30 of 30
Mutants caught, control logic   18 of 20
Bench simulation time           5.9 s
==============================  ==========================================

The two survivors are of the kinds argued in Bench run 1: coverage and
mutants, section 2::

    note: survivor 92 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
    note: survivor 105 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1

``scripts/fourstate.sh`` still prints FOURSTATE PASS.
