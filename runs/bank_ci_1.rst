========================================
Bank run 2: first checks after placement
========================================

``make ci-flow`` runs the bank through global placement and then reads the
database once for each SDC (the flow's, ``func`` and ``shift``) and once
against the plan. Its first runs failed three times, each for a fault of
the flow, not of the design.

1. Unconnected supply pins
==========================

The check reported the supply pins of every cell added after the power
grid::

    FAIL: supply pin u_queue_0/place1840/VDD is not on a POWER net
    FAIL: 2216 more supply pins are unconnected

The flow joins new cells to VDD and VSS only in its final report, so the
buffers of timing-driven placement, the chain inverters and the repair
buffers had no supply until then. ``global_connect`` now ends the stitch
hook, the detailed placement hook and the clock tree hook.

2. Grid check before legalization
=================================

``check_power_grid`` then failed with PSM-0069 on 1,001 shapes, all of them
cell rails off the rows, because cells are not yet legalized after global
placement. Before legalization the grid is now checked with its macros and
without standard cells (``-floorplanning``), and every supply pin is still
checked for its net. ``make bank-check`` checks the full grid on the
legalized database.

3. Unconstrained endpoints in shift mode
========================================

With ``cfm_bank_shift.sdc`` the check found 2,711 unconstrained endpoints
(2,186 SI pins, 379 D pins, 146 outputs), all behind clock gates. OpenSTA
passes no rising edge through an ICG whose SE is held at 1 by case
analysis. The check now releases the case analysis on ``test_mode``, after
confirming that the port drives nothing but ICG SE pins, so the gates pass
the clock as in shift mode. The SDC is unchanged and sign-off reads it as
written.

4. Result
=========

The figures before and after the fixes are given below.

==============================  ===========  ===========
Check (global placement)        First run    Now
==============================  ===========  ===========
Supply pins without a net       2,226        0
Grid check                      PSM-0069     pass
Unconstrained endpoints, func   0            0
Unconstrained endpoints, shift  2,711        0
Constraints matching nothing    0            0
Macro placement                 pass         pass
==============================  ===========  ===========
