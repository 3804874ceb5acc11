=============================================
Bench run 3: mutant survivors on current RTL
=============================================

The mutant check was run on the current RTL at both levels, with the
commands below and four threads. Each run has its own output folder.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top
    signoff run signoff/cfm_bank.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_bank

The top draw left three survivors and the bank draw five. Each one changes
an output only under a condition that the scheduler never creates, or
through a register that is never read while the mutant makes it differ. A
probe over all twelve bench runs found none of these conditions, so no new
test at the top-level ports can catch them, and the bench was not changed.

1. Result
=========

The figures of both configurations are compared below. The second run
repeats both commands after this record and the README were written, on
the same bench and RTL.

==================================  ==================  ==================
Figure                              First run           Second run
==================================  ==================  ==================
Top: bench runs passing             12 of 12            12 of 12
Top: lines covered                  100%, 877 of 877    100%, 877 of 877
Top: branches covered               98.4%, 373 of 379   98.4%, 373 of 379
Top: mutants caught, all            29 of 30            29 of 30
Top: mutants caught, control        18 of 20            18 of 20
Top: bench simulation time          9.6 s               7.5 s
Bank: bench runs passing            12 of 12            12 of 12
Bank: mutants caught, all           28 of 30            28 of 30
Bank: mutants caught, control       17 of 20            17 of 20
Bank: bench simulation time         10.0 s              8.3 s
==================================  ==================  ==================

The simulation time is the tool's ``rtl_simulation_s`` figure, summed over
the twelve runs. The bench is the same in both runs, so the difference in
time is not the bench's. The bank draw set one mutant aside by rule (an
address bit of a session macro inverted at every access). The FIGURE lines
did not change (``desc_per_kcycle`` 3057, ``hot_bank_desc_per_kcycle`` 492,
``latency_uncontended_max`` 12, ``latency_bank_spread`` 0).

The tool's lines of the first top run are below. The second run printed the
same notes and verdict, with bench, coverage and mutants at 78 s, 80 s and
471 s.

::

    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 441 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    SIGNOFF PARTIAL cfm_top (not signed off): 4 passed; not applicable: lock; ...

The tool's lines of the first bank run are below. The second run printed
the same notes and verdict, with bench and mutants at 67 s and 185 s.

::

    PASS  bench        15 of 15 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 183 s
        note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 23 (all): rtl/cfm_bank_issue.sv:49: '~write_busy' stuck at 1, in the logic of u_issue.port_free
        note: survivor 30 (all): rtl/cfm_bank_queue.sv:111: '~rst_n' stuck at 0 in 'entry_write | ~rst_n', in the logic of u_queue_0.g_entry[4].u_clock_gate.en
        note: survivor 91 (control): rtl/cfm_bank_issue.sv:49: u_issue.port_free stuck at 1
        note: survivor 94 (control): rtl/cfm_rmw.sv:440: u_rmw.rsp_valid stuck at 1
        note: survivor 109 (control): rtl/cfm_bank_issue.sv:68: 'cfg_wait >= LATE_MIN' stuck at 0, in the logic of u_issue.cfg_late
    SIGNOFF PARTIAL cfm_bank (not signed off): 3 passed; not applicable: lock; ...

2. Survivors
============

No survivor is caught after this run. The survivors are listed below with
the condition that must arise before any output can differ, and what the
probe of section 4 counted.

=====  ======  ===========================================  ==================================  =====================
No.    Draw    Mutation                                     Needs                               Probe count
=====  ======  ===========================================  ==================================  =====================
28     top     ``LATE_MIN`` reads 25 in a lane's late       A lane head 17 to 24 cycles past    0 of 302,999 head
               compare (bank 1)                             its slot (``slot_wait`` 17 to 24)   cycles
93     top     Indirect grant ignores the port (bank 4)     An indirect access due while the    0 of 101,820 due
                                                            walk or a write owns the port       cycles
106    top     ``s2_lane_op`` stuck at 1 (bank 1)           A bank return register read in a    0 of 79,817 reads
                                                            cycle with no new response
23     bank    Port free ignores ``write_busy``             Anything due in another             0 of 101,820 due
                                                            operation's write cycle             cycles
30     bank    Lane 0 queue entry 4 keeps its clock         A queue entry read that was not     0 of 246,782 reads
               gate closed during reset                     written since the reset
91     bank    ``port_free`` stuck at 1                     Anything due during the clear walk  0 of 101,820 due
                                                            or a write cycle                    cycles
94     bank    Bank ``rsp_valid`` stuck at 1                As No. 106                          0 of 79,817 reads
109    bank    Indirect access never counts as late         An indirect access 17 to 31 cycles  0 of 3,168 pending
                                                            past its slot                       cycles
=====  ======  ===========================================  ==================================  =====================

3. Why no port shows them
=========================

3.1 Late heads (No. 28 and 109)
-------------------------------

The scheduler picks a slot 3 to 18 ticks after its search, and the request
reaches the bank three cycles later, so a lane head or an indirect access
arrives 0 to 15 ticks before its slot. A lane head is granted in its slot
cycle, and an indirect access is granted in its slot or held until it is,
because nothing else is reserved at that slot (Barathea-CFM specification,
section 3.3). A head that lost its slot would already be late one cycle
later, with ``slot - tick`` at 31, which both the design and mutant 28
discard. The range 17 to 24 that mutant 28 moves, and the late indirect
access that mutant 109 keeps, therefore never occur. Barathea-CFM
interface, section 3, states that ``bank_error`` is never set in normal
operation, and the bench checks it as 0 in every bank response.

3.2 Port owned by the walk or a write (No. 23, 91 and 93)
---------------------------------------------------------

``port_free`` enters the grant only together with a due sweeper slot, a
due indirect access or a due lane head. The scheduler reserves a slot only
where the bank port is free at ``s`` and ``s + 2``, keeps ticks 64 and 66
for the sweeper, and reserves nothing before the clear walk ends
(Barathea-CFM specification, sections 3.3 and 3.6). Nothing is therefore
due while the walk or another operation's write owns the port.

3.3 Bank response valid (No. 94 and 106)
----------------------------------------

Mutant 94 holds the bank's ``rsp_valid`` at 1, and mutant 106 holds
``s2_lane_op`` at 1, so that ``rsp_valid`` is 1 and ``rsp_data`` reloads in
every cycle. The crossbar's return register of a bank then loads in every
cycle. The lane output register loads from it only at E11, one edge after
it took the bank's new response at E10, and that response is the same in
both designs. The indirect answer uses ``rsp_valid & rsp_cfg``, and
``rsp_cfg`` is 1 only with ``rsp_valid``, so it does not change either.

3.4 Queue entry clock gate (No. 30)
-----------------------------------

A queue entry is read only while ``count`` is not 0, from the read pointer,
and ``count`` and both pointers reset together. Every entry that is read
has therefore been written since the reset, and the stale contents that
mutant 30 keeps are never read. Bench run 2: survivors of the bank draw,
section 3.3, gives the same argument.

4. Probe
========

A SystemVerilog probe was bound into ``cfm_bank_issue``, ``cfm_bank_queue``
and ``cfm_response_crossbar`` in a scratch copy of the RTL and bench outside
the repository. It was built with Verilator and the options of the tool's
bench build, and run with the twelve plusargs of the design file. It is not
part of the bench. Each instance counts only from the first cycle after its
own ``rst_n`` has been low for four cycles. All twelve runs printed BENCH
PASS with the probe bound in.

The counts are summed over the eight banks and twelve runs, and listed
below.

=====================================================================  =======================
Count                                                                  Value
=====================================================================  =======================
Bank cycles out of reset                                               2,713,616
Cycles with a valid lane head                                          302,999
Largest ``slot - tick`` of a valid lane head                           15
Lane head cycles with ``slot - tick`` from 16 to 31                    0
Cycles with an indirect access pending                                 3,168
Largest ``slot - tick`` of a pending indirect access                   15
Pending indirect access cycles with ``slot - tick`` from 17 to 31      0
Late lane heads, late indirect accesses                                0, 0
Cycles with a sweeper slot, indirect access or lane head due           101,820
Of these, during the clear walk or in a write cycle                    0
Indirect access due while the port is not free                         0
Grants to lanes, indirect accesses and the sweeper                     79,847, 1,925, 20,048
Lane outputs selected from a bank return register                      79,817
Of these, with no bank ``rsp_valid`` in the cycle before               0
Indirect answers from the return registers                             1,913
Cycles with ``rsp_cfg`` and no ``rsp_valid`` at a bank                 0
Queue head reads from a stored entry                                   246,782
Of these, from an entry not written since the reset                    0
Queue resets with requests waiting, with entry 4 among them            16, 6
Of these, in lane 0's queue of bank 0 (mutant 30's entry)              1, 1
=====================================================================  =======================

Before the four-cycle condition was added, the same probe counted seven
late lane heads, five late indirect accesses and four banks with
``rsp_cfg`` and no ``rsp_valid`` in ``test=resets``, whose registers start
random. All of them fell in the first three cycles, before the reset had
reached the banks. The probe therefore sees these conditions where they
occur, and they occur only before reset.

5. Continuous integration
=========================

The bench part of ``make ci`` was run on the RTL and bench of this record. ``make model``
passed 25 of 25 cases, ``scripts/fourstate.sh`` printed FOURSTATE PASS, and
the top command of section 1 stands for ``ci-bench``, which runs the same
checks with six threads. The bank flow through global placement and the two
early ``signoff`` runs were not run, because neither the RTL nor the flow
changed.

6. Not checked
==============

No mutant was applied by hand, since no new check was written. Mutant 94
changes the bank's ``rsp_valid`` port in every idle cycle, and mutants 23,
91 and 109 change the bank's ports under requests that the scheduler never
sends, so only a bench that drives ``cfm_bank`` alone could catch them. No
such bench exists. Mutants were drawn with the tool's default seed only,
and gate-level simulation was not run.
