=================================
Bank run 6: plan check on a fault
=================================

The plan check (``scripts/check_plan.tcl``) must fail when the placed bank
departs from the floorplan. It was run on a copy of the placed database in
which the north counter macro (``u_cnt_sram_0/u_macro``) had been turned
from R0 to MY in place, so that its pins face east, away from the spine.

1. Result
=========

The check failed on the one rule that the copy breaks, and passed the
rest::

    FAIL: u_cnt_sram_0/u_macro (MY) pins face east, plan west (the spine)
    [ERROR FLW-0951] 3_place_flipped.odb: 1 plan checks failed.

The same check passes on the database as placed by the flow.

======================  ===========  =================
Database                Exit status  Failed checks
======================  ===========  =================
3_place.odb             0            0
Copy, macro flipped     error        1 (pin side)
======================  ===========  =================

2. Not checked
==============

Only this one fault was injected. The other rules were seen to pass on
good databases, not to fail on bad ones.
