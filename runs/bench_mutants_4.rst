==========================================
Bench run 4: a bank driven alone
==========================================

Bench mutants run 3 left five survivors in the bank's draw. Four of them
change the bank's ports only when a request or indirect access is due while
the clear walk or a write holds the macro port, when an access arrives after
its slot, or in a cycle with no response, and the scheduler never lets any
of these happen at the top's ports. The bench therefore gained a run,
``test=bank``, in which ``tb/cfm_bank_tb.sv`` drives a ``cfm_bank`` of its
own at its ports while the top stays idle, and checks it against a model in
slot order.

The model keeps every counter, session and threshold of the bank, the four
lane queues and the pending indirect access, and decides in each cycle which
source gets the port by the rules of the Barathea-CFM interface, section 9.
Endpoint updates reuse the bench's own endpoint model. Every cycle's
``rsp_valid`` and ``defect_valid`` are compared with the model, and every
response and defect event in full, including the ``bank_error`` flag. The
rules that the bank bench needed (the bank's reset stage, the cycle of a
response, and the outcome when the port is not free) were added to that
section, because the interface did not give them.

The run holds legal traffic with the scheduler's rules (2,400 cycles), a
read-back of entries and thresholds, a reset in mid-traffic with requests
offered during it, requests due during the clear walk and at both of its
ends, and twelve short cases, each after its own reset. The cases put a
lane, an indirect access or the sweeper in another operation's write cycle,
two sources in one slot and two lanes in one cycle. They send lane requests
and indirect accesses with every passed slot (``slot - tick`` modulo 32
from 17 to 31) and with leads of 0 and 16, fill a queue, and place
operations one slot apart on one entry from every source. Each case also
checks the model's own count of discards, missed visits and overflows, so a
case whose timing is off fails.

The bench is limited to twelve runs, and both run lists were full.
``test=bank`` therefore takes the place of ``test=random +seed=3`` in
``design.json`` and in the bank's design file. Seeds 1 and 2 remain, and
seed 3 still passes when run by hand. With seed 3 gone, the top's coverage
and its mutant results did not change (section 1).

Both mutant checks were run with the commands below, first on the branch's
base commit ``2a64a50`` (with ``_before`` added to each output folder) and
then with the new run.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top
    signoff run signoff/cfm_bank.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_bank

1. Result
=========

The figures of both configurations before and after the new run are
compared below.

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
Top: bench runs passing             12 of 12            12 of 12
Top: lines covered                  100%, 877 of 877    100%, 877 of 877
Top: branches covered               98.4%, 373 of 379   98.4%, 373 of 379
Top: mutants caught, all            29 of 30            29 of 30
Top: mutants caught, control        18 of 20            18 of 20
Top: bench simulation time          12.0 s              7.1 s
Bank: bench runs passing            12 of 12            12 of 12
Bank: mutants caught, all           28 of 30            29 of 30
Bank: mutants caught, control       17 of 20            20 of 20
Bank: bench simulation time         7.3 s               8.0 s
==================================  ==================  ==================

The simulation time is the tool's ``rtl_simulation_s`` figure, summed over
the twelve runs. ``test=bank`` itself took 0.33 s of the bank's 8.0 s. The
machine was shared with a top-level route during both pairs of runs, so the
times vary by more than the bench changed, as the top's drop from 12.0 s
to 7.1 s shows. Both
draws were the same before and after, mutant for mutant, and the uncovered
branches of the top are the same six spine branches. The FIGURE lines did
not change (``desc_per_kcycle`` 3057, ``hot_bank_desc_per_kcycle`` 492,
``latency_uncontended_max`` 12, ``latency_bank_spread`` 0).

The bank's coverage was measured after the change only, with the command
below. It reached 100% of 181 lines and 100% of 74 branches. The top's
coverage run before the change had left no line or branch of the bank's
modules uncovered either.

::

    signoff run signoff/cfm_bank.toml --only lock,design,bench,coverage -j 4 --out build/signoff/cov_bank

The tool's lines of the bank run after the change are below.

::

    PASS  bench        15 of 15 items passed, 177 s
    PASS  mutants      2 of 2 items passed, 244 s
        note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 30 (all): rtl/cfm_bank_queue.sv:111: '~rst_n' stuck at 0 in 'entry_write | ~rst_n', in the logic of u_queue_0.g_entry[4].u_clock_gate.en
    SIGNOFF PARTIAL cfm_bank (not signed off): 3 passed; not applicable: lock; ...

The tool's lines of the top run after the change are below.

::

    PASS  bench        16 of 16 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 602 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    SIGNOFF PARTIAL cfm_top (not signed off): 4 passed; not applicable: lock; ...

2. Survivors caught
===================

The four survivors of the bank's draw that are now caught are listed below.
The tool names ``test=bank`` as the run that failed on each. The case is
that of the first error in the hand check of section 3.

=====  ========  ===========================================  =====================================
No.    Draw      Mutation                                     First failing case of ``test=bank``
=====  ========  ===========================================  =====================================
23     all       Port free ignores ``write_busy``             Lane in a write cycle (an extra
                                                              response), then the indirect and
                                                              sweeper cases
91     control   ``port_free`` stuck at 1                     Clear walk (responses to requests
                                                              due during the walk)
94     control   Bank ``rsp_valid`` stuck at 1                First checked cycle of the first
                                                              reset
109    control   Indirect access never late                   Indirect access in a write cycle
                                                              (answered 32 ticks after its slot)
=====  ========  ===========================================  =====================================

3. Hand check
=============

Each mutation below was written into a copy of ``rtl/`` outside the
repository, the bench of this record was built from that copy with the
tool's Verilator options, and ``+test=bank`` was run. The run prints a line
as each case begins, which places the first error in its case. The copies
were deleted afterwards. The top's survivors were applied to the bank
module, so that they reach the bank bench's own bank.

=====  ===================================================  ===================  ==========================
No.    Change in the copy                                   ``test=bank``        First failing case
=====  ===================================================  ===================  ==========================
23     ``port_free = ~walk_busy & 1'b1``                    FAIL, 7 errors       Lane in a write cycle
91     ``port_free = 1'b1``                                 FAIL, 13 errors      Clear walk
94     ``rsp_valid <= 1'b1`` in reset and after             FAIL, 7,714 errors   Legal traffic (first
                                                                                 reset)
109    ``cfg_late = cfg_pending & 1'b0``                    FAIL, 5 errors       Indirect access in a write
                                                                                 cycle
30     Entry 4 gate enable without ``~rst_n``, in every     PASS                 None
       queue
28     Lane late compare against 25 for ``LATE_MIN``        FAIL, 8 errors       Lane slots passed
93     ``cfg_grant = cfg_due & 1'b1 & ~sweep_due``          FAIL, 3 errors       Clear walk
106    ``s2_lane_op <= 1'b1``                               FAIL, 7,476 errors   Legal traffic (first
                                                                                 walk)
=====  ===================================================  ===================  ==========================

On the true RTL the run passed, also with ``+verilator+rand+reset+1`` and
with ``+verilator+rand+reset+2``, and the other twelve runs of the old list
passed with the bank bench built in.

4. Survivors that remain
========================

No bench can catch No. 30 (bank). The mutation stops queue
entry 4 of lane 0 from loading during reset, so it keeps its contents from
before the reset. The reset also clears ``count`` and both pointers, so
that entry is read only after the fifth request since the reset has been
written into it, and the stale contents never reach a port (bench mutants
run 2, section 3.3). The hand check above agrees. The tool's proof did not
finish within its time, so the mutant stays a survivor.

No. 28, 93 and 106 (top) are caught by ``test=bank`` when they are in the
bank module, as section 3 shows, but the top's draw puts each in one bank
instance of the flattened top (``u_bank_1`` or ``u_bank_4``). The bank
bench's own bank is built from the unchanged RTL in those runs, and the
banks inside the top are driven only by the scheduler, which never sends a
late request, never reserves a busy port and never reads a return register
without a response (bench mutants run 3, section 3). They stay survivors of
the top's draw, within its bars.

5. Not checked
==============

Gate simulation was not run, so ``test=bank`` has not yet run on the bank's
synthesized or final netlist. The rest of ``make ci`` (model self-test, bank
flow through global placement, early ``signoff`` runs and the four-state
run) was not run, because neither the RTL, the flow nor the files they read
changed. The top command above is
the ``ci-bench`` step with four threads in place of six. ``make ci`` runs the
top's checks alone, so ``test=bank`` runs there as a bench and coverage run,
and the bank's mutant draw stays outside CI as before. Mutants were drawn
with the tool's default seed only.
