=====================================
Bench run 1: coverage and mutants
=====================================

``signoff run signoff/cfm_top.toml --only lock,design,bench,coverage,mutants``
was run on the RTL at ``QUEUE_DEPTH`` 8 before and after the bench gained
checks for the survivors of the first draw.

1. Result
=========

The figures are compared below.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Bench runs passing              12 of 12            12 of 12
Lines, branches covered         100%, 98.3%         100%, 98.3%
Mutants caught, all modules     28 of 30            29 of 30
Mutants caught, control logic   16 of 20            18 of 20
Bench simulation time           5.4 s               6.6 s
==============================  ==================  ==================

The tool's lines after the change::

    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 386 s
        note: survivor 26 (all): rtl/cfm_bank_issue.sv:89: bit 3 of a constant inverted in 'slot_wait >= LATE_MIN'
        note: survivor 94 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free'
        note: survivor 108 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1

2. Survivors
============

The first draw left six survivors. Three are now caught: the threshold
forward select (threshold writes aimed at sweeper visits in ``test=indirect``),
the load of the lane output data register (a check in every run that the
response data holds while ``rsp_valid`` is 0), and loss of continuity kept
through a mismatched CCM (``test=review``).

The three left were traced to conditions that no sequence at the ports can
create in functional mode:

* The late-head limit (survivor 26) only matters for a head whose slot is 17
  to 24 cycles ahead. Requests reach the bank 0 to 15 cycles before their
  slot, and one lane's slots at one bank increase, so such a head never
  exists.
* The indirect port check (survivor 94) only matters when an indirect access
  is due during the clear walk or during another operation's write cycle.
  The scheduler reserves neither.
* A bank response register that also reloads in idle cycles (survivor 108)
  is never read there, because the crossbar reads a bank's return register
  only in the cycle that the scheduler selects for that bank's response.

3. Not checked
==============

Mutants were drawn once, with the tool's default seed. Gate-level
simulation was not run.
