================================================
Bench run 5: the four survivors in operation
================================================

Bench mutants run 4 left three survivors in the top's draw (No. 28, 93 and
106) and one in the bank's (No. 30). Both mutant checks were run again on
the current working tree, and each survivor's mutated line was traced to the
ports. None of the four can change an output while the ports are used as
the Barathea-CFM interface, section 1, and the Barathea-CFM specification,
section 2.3, allow (``test_mode`` and ``scan_en`` at 0, each reset at least
its minimum length). No. 30 cannot change an output under any sequence at
the bank's ports. No. 93 and No. 106 do change a lane output under port
sequences outside those rules, which a scratch build showed (section 4).
The interface gives no outcome there, so no test was added and the bench is
unchanged.

The run was made on the RTL with the register stage in the AXI4-Lite
slave's result path (the RTL change after the freeze, commit 549d562), one
comment of ``cfm_axi_regs.sv`` aside. That stage moved the covered line
count from 877 to 883 and ``desc_per_kcycle`` from 3057 to 3058, and left
the three survivors of the top at the same numbers and lines.

The commands are below.

::

    signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mutants_tb
    signoff run signoff/cfm_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/mutants_bank

1. Result
=========

The figures of this run are compared below with those of bench mutants
run 4. The bench did not change, so there is no second run.

==================================  ==================  ==================
Figure                              Run 4               This run
==================================  ==================  ==================
Top: bench runs passing             12 of 12            12 of 12
Top: lines covered                  100%, 877 of 877    100%, 883 of 883
Top: branches covered               98.4%, 373 of 379   98.4%, 373 of 379
Top: mutants caught, all            29 of 30            29 of 30
Top: mutants caught, control        18 of 20            18 of 20
Top: bench simulation time          7.1 s               7.3 s
Bank: bench runs passing            12 of 12            12 of 12
Bank: lines covered                 100%, 181 of 181    100%, 181 of 181
Bank: branches covered              100%, 74 of 74      100%, 74 of 74
Bank: mutants caught, all           29 of 30            29 of 30
Bank: mutants caught, control       20 of 20            20 of 20
Bank: bench simulation time         8.0 s               7.4 s
==================================  ==================  ==================

The simulation time is the tool's ``rtl_simulation_s`` figure, summed over
the twelve runs. The FIGURE lines were ``desc_per_kcycle`` 3058,
``hot_bank_desc_per_kcycle`` 492, ``latency_uncontended_max`` 12 and
``latency_bank_spread`` 0.

The tool's lines of the top run are below.

::

    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 595 s
        note: survivor 28 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN', in the logic of u_bank_1.u_issue.lane_late (Yosys's $ge, pin B, bit 3 of 5)
        note: survivor 93 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 106 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    SIGNOFF PARTIAL cfm_top (not signed off): 5 passed; ...

The tool's lines of the bank run are below.

::

    PASS  bench        15 of 15 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 301 s
        note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 30 (all): rtl/cfm_bank_queue.sv:111: '~rst_n' stuck at 0 in 'entry_write | ~rst_n', in the logic of u_queue_0.g_entry[4].u_clock_gate.en
    SIGNOFF PARTIAL cfm_bank (not signed off): 5 passed; ...

2. Survivors
============

The survivors are listed below by their mutated line, since the top's
numbering can move when the RTL changes. Each is given with the condition
that must arise before any output can differ.

=====  ======  ======================================  ==========================================
No.    Draw    Mutated line                            Needs
=====  ======  ======================================  ==========================================
28     top     ``cfm_bank_issue.sv:89``, a lane's      A valid lane head of ``u_bank_1`` with
               ``slot_wait >= LATE_MIN`` compares      ``slot - tick`` modulo 32 from 17 to 24,
               against 25 in ``u_bank_1``              and a later cycle in which the head
                                                       that the mutant keeps can issue
93     top     ``cfm_bank_issue.sv:106``,              An indirect access due in ``u_bank_4``
               ``cfg_grant`` ignores ``port_free``     while the clear walk or another
               in ``u_bank_4``                         operation's write holds the port, with
                                                       no sweeper slot due
106    top     ``cfm_rmw.sv:114``, ``s2_lane_op``      A lane output register that loads
               stuck at 1 in ``u_bank_1``              ``u_bank_1``'s return register in a
                                                       cycle after which ``u_bank_1`` had no
                                                       ``rsp_valid``
30     bank    ``cfm_bank_queue.sv:111``, entry 4 of   A read of lane 0's queue entry 4 that
               lane 0's queue ignores ``~rst_n`` in    was not written since the last reset
               its clock gate enable
=====  ======  ======================================  ==========================================

3. Why no port shows them
=========================

3.1 Operating conditions
------------------------

The arguments for the top rest on three properties of the RTL, which hold
once ``rst_n`` has been low for its minimum of 16 cycles with
``test_mode`` at 0.

* The scheduler's reset (``reset_stage``, two registers after the centre
  stage ``core_rst_n``) and every bank's (the row stage, then ``bank_rst_n``)
  are two registers behind ``core_rst_n``, so the scheduler's tick and every
  bank's tick reset on the same edges and are equal in every later cycle.
* The fan-out's request and access valid registers reset from
  ``core_rst_n``, two cycles ahead of the scheduler's reservation register.
  With ``core_rst_n`` low for three cycles or more, the fan-out leaves reset
  only after that register has been cleared, so no reservation made before
  the reset reaches a bank after the bank's own reset. A reservation that
  reaches a bank before it is cleared is dropped by that reset (count,
  pointers and ``cfg_hold``).
* After release the scheduler reserves nothing before ``walk_done`` (tick
  260), and the bank's clear walk ends at tick 256.

Under these properties a bank receives only requests and accesses that the
scheduler reserved against the current tick, at most one in a cycle. The
reservation register, the fan-out and the bank input register deliver each
of them three cycles after its search, and the search picks slots 3 to 18
ahead, so ``slot - tick`` is 0 to 15 on arrival. The bank map of the
scheduler marks every reservation at ``s`` and ``s + 2`` and the sweeper at
ticks 64 and 66, and a slot is taken only where the map is free at both.

3.2 No. 28
----------

A lane head is either the request in the bank input register (empty queue)
or the entry at the read pointer. On arrival its ``slot - tick`` is 0 to 15,
and it falls by one each cycle. At 0 the head is due and is granted,
because its slot was reserved for it alone, so no write, sweeper slot,
indirect access or lower-numbered lane holds the port in that cycle, and it
is popped. The
entry behind it belongs to the same lane and bank and therefore has a later
slot (Barathea-CFM specification, section 3.3), and it arrived 0 to 15
ticks before that slot, so it becomes head with ``slot - tick`` from 0 to
15 as well. A valid head therefore never reaches 16 to 31, and the mutant's
compare, which differs from the design only from 17 to 24, never differs.

3.3 No. 93
----------

An indirect access of ``u_bank_4`` is reserved at a slot ``s`` where the map
is free at ``s`` and ``s + 2``. A write at ``s`` belongs to an operation at
``s - 2``, whose reservation marked ``s`` busy, so no such operation exists.
The access arrives 0 to 15 ticks before ``s`` and is due only in the cycle of
tick ``s``, because the held copy compares its slot with the next tick and
the engine sends the next access only after this one has answered. No
access is reserved before ``walk_done``, which comes four ticks after the
walk ends. The access is therefore never due while the walk or a write
holds the port, and ``port_free`` is 1 in every cycle in which ``cfg_due``
is 1.

3.4 No. 106
-----------

The mutant holds ``rsp_valid`` of ``u_bank_1`` at 1 and reloads its
``rsp_data`` in every cycle. The crossbar reads ``bank_rsp_valid`` in two
places only. ``return_cfg`` takes ``rsp_valid & rsp_cfg``, and ``rsp_cfg``
is 1 only together with ``rsp_valid``, so it does not change. The return
register then loads in every cycle, but it reaches a port only through a
lane output register whose select names bank 1, and the scheduler sets
that select only for a request granted at bank 1. By section 3.2 the bank
issues every such request at its slot, and its response is valid at tick
``s + 3`` (Barathea-CFM interface, section 9), the cycle before the read.
In that cycle both designs load the same response, so every read of the
return register sees the same word, and the extra loads are never read.

3.5 No. 30
----------

This argument needs no property of the scheduler and holds for any sequence
at the bank's ports after the first reset. A reset edge clears ``count``
and both pointers, and afterwards ``write_ptr - read_ptr`` modulo 8 equals
``count``, because a pop with ``count`` at 0 comes only with an accepted
push. The entry at the read pointer is read only while ``count`` is not 0,
so entry 4 is read only after the push that wrote it since that reset. The
mutant changes only the contents that entry 4 keeps through the reset, and
with ``test_mode`` at 1 the gate is open in both designs.

4. Outside the operating conditions
===================================

The properties of section 3.1 fail for two port sequences that the
interface excludes. Both were run in a scratch copy of the bench outside the
repository, built with the tool's Verilator options once from the RTL with a
probe bound in and once from that run's mutated netlist (``mutated.v``,
chosen with ``+signoff_mutant``).

A ``rst_n`` pulse that starts and ends between two rising edges of ``clk``
holds ``core_rst_n`` low for two cycles, so the fan-out leaves reset while
the reservation register still holds the scheduler's last grant. An
indirect read of a bank-4 counter was started and the pulse placed so that
the scheduler accepted the access in its last cycle before reset. The access
then reached ``u_bank_4`` in its first cycle after reset, with a slot
counted from the old tick, and the first lane response from bank 4 after the
walk carried ``bank_error`` (flags ``0x300``) for every start delay from 0 to
40 cycles. For delays of 13 to 30 cycles the probe saw the access due during
the clear walk, and for the others it was late on arrival. With No. 93 on,
delays of 13, 20 and 30 cycles gave flags ``0x200`` in that response, and
delays of 12 and 31 cycles gave ``0x300`` as the design does.

With ``test_mode`` at 1 every clock gate is open, so every queue entry
reloads from the bank input register in every cycle and a head can show
another request's slot. Hot-bank traffic to bank 1 was run, and
``test_mode`` was raised at cycle 2,301. The probe then counted 796 cycles in
which a lane select named bank 1 with no bank-1 response in the cycle
before (none before cycle 2,301), and three lane heads of bank 1 with
``slot - tick`` at 24. With No. 106 on, lane 3's response data differed from
the design's at cycle 2,308. With No. 28 on, no lane output differed in that
run.

The interface gives no outcome for either sequence. Its section 9 gives
the bank's discard rules only for input that the scheduler never sends, so
a check at the top would hold the design to what its fan-out reset or its
open gates happen to do. No. 93 and No. 106 therefore stay survivors of the top's draw
within its bars. A test of No. 93 becomes possible once the specification
states what a core reset shorter than its minimum leaves behind.

5. Not checked
==============

The scratch copies hold the only runs of section 4. Gate simulation was
not run. The rest of ``make ci`` was not run, because neither the RTL of
this branch, the flow nor the bench changed. Mutants were drawn with the
tool's default seed only. The lane of No. 28's compare is not named by the
tool, and section 3.2 covers all four.
