=====================================
Top run 1: first synthesis
=====================================

The first synthesis of the top RTL (``make top-synth``) uses the bank's
synthesis script: hierarchy kept, the slow corner (WC) with LVT, RVT and
SLVT cells, an empty adder map, the speed script of ABC, and every clock
gate wrapper on ``ICGx1_ASAP7_75t_R``. The eight banks are black boxes of
the bank's Liberty view and the four MA tables are macros. The bank's own
views did not exist yet, so the black box came from a stand-in view with
the bank's ports and no other use. The spine's netlist does not depend on
the bank's timing.

1. Result
=========

The netlist is summarized below, from ``synth_stat.txt``. Spine cells are
all cells less the 8 banks and the 4 MA macros.

==========================  ===============  ===========================
Figure                      Spine            Plan
==========================  ===============  ===========================
Cells                       36,503           about 17,000
Flops                       9,208            --
Flops with async. reset     16               --
Clock gates (ICG)           117              --
Buffers from ABC            4,041            --
Standard cell area          5,250.5 um2      --
SLVT cells                  24.2%            at most 28%
==========================  ===============  ===========================

The lines that matter from the report::

    36515 1.24E+05 cfm_top
    11110 1.51E+03 cfm_response_crossbar$cfm_top.u_crossbar
     9151 1.24E+03 cfm_scheduler$cfm_top.u_scheduler
     2543  273.462 cfm_indirect$cfm_top.u_indirect
     1882  346.917 cfm_lane_front$cfm_top.u_lane_front_0
     1812  208.348 cfm_axi_regs$cfm_top.u_axi_regs
     1017  137.854 cfm_defect_irq$cfm_top.u_defect_irq
      786  116.946 cfm_request_fanout$cfm_top.u_fanout_0

2. Findings
===========

The spine is twice the planned 17,000 cells and 1.07 times the setting of
34,000 cells in the specification's limits, within their ratio of 1.5. The
crossbar and the scheduler hold 55% of the cells, and most of the logic
between the flops. The flops are spread as below.

==========================  =======
Unit                        Flops
==========================  =======
Response crossbar           2,309
Lane fronts, four           3,308
Scheduler                   1,661
Request fan-out, four rows  1,240
AXI4-Lite slave             251
Others                      439
==========================  =======

The spine's cells need 5,251 um2 (about 7,900 um2 once placed, with scan,
taps and repair) of the spine's 38,000 um2, so the outline is set by the
banks and the channels, not by the spine.

The 16 flops with an asynchronous reset are the two clearing stages of the
six reset synchronizers and the four lane ``ready`` registers. They have no
scan twin and stay out of the chains.

3. Not checked
==============

Equivalence of the netlist with the RTL was not run. The count rests on the
RTL of this run's date, which was still changing.
