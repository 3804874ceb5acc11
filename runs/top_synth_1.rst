=====================================
Top run 1: first synthesis
=====================================

The first synthesis of the top RTL on the bank's own views
(``make top-synth``) uses the bank's synthesis script: hierarchy kept, the
slow corner (WC) with LVT, RVT and SLVT cells, an empty adder map, the
speed script of ABC, and every clock gate wrapper on ``ICGx1_ASAP7_75t_R``.
The eight banks are black boxes of the bank's Liberty view, and the four MA
tables are macros.

1. Result
=========

The netlist is summarized below, from ``synth_stat.txt``. Spine cells are
all cells less the 8 banks and the 4 MA macros.

==========================  ===============  ===========================
Figure                      Spine            Plan
==========================  ===============  ===========================
Cells                       38,189           about 17,000
Flops                       9,404            --
Flops with async. reset     16               --
Clock gates (ICG)           117              --
Buffers from ABC            4,261            --
Standard cell area          5,381.5 um2      --
SLVT cells                  27.7%            at most 28%
==========================  ===============  ===========================

The lines that matter from the report::

    38201 6.55E+04 cfm_top
    11308   1469.3 cfm_scheduler$cfm_top.u_scheduler
    10822 1.49E+03 cfm_response_crossbar$cfm_top.u_crossbar
     2411   277.02 cfm_indirect$cfm_top.u_indirect
     1871  345.619 cfm_lane_front$cfm_top.u_lane_front_0
     1796   212.46 cfm_axi_regs$cfm_top.u_axi_regs
     1017  137.854 cfm_defect_irq$cfm_top.u_defect_irq
      786  116.946 cfm_request_fanout$cfm_top.u_fanout_0

The flops are spread as below.

==========================  =======
Unit                        Flops
==========================  =======
Response crossbar           2,301
Lane fronts, four           3,308
Scheduler                   1,865
Request fan-out, four rows  1,240
AXI4-Lite slave             251
Others                      439
==========================  =======

2. Findings
===========

The spine is 2.2 times the planned 17,000 cells and 1.12 times the setting
of 34,000 cells in the specification's limits, within their ratio of 1.5.
The scheduler and the crossbar hold 58% of the cells and most of the logic
between the flops. An earlier synthesis of the RTL as it stood two hours
before, on a port-only stand-in of the bank's view, gave 36,503 cells; the
scheduler grew by 2,157 in between.

The spine's cells need 5,382 um2 (8,100 um2 once placed, with scan, taps
and repair) of the spine's 38,300 um2, so the outline is set by the banks
and the channels, not by the spine.

SLVT is 27.7% of the synthesized cells, close to the limit of 28%. After
placement and repair it is 21.1% (run 2), because placement removes most
of the synthesis buffers.

The 16 flops with an asynchronous reset are the two clearing stages of the
six reset synchronizers and the four lane ``ready`` registers. They have no
scan twin and stay out of the chains.

3. Not checked
==============

Equivalence of the netlist with the RTL was not run. The count rests on the
RTL of this run, which was still changing.
