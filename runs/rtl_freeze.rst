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

None.
