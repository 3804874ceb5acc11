=====================================
Bank run 1: first synthesis
=====================================

The first synthesis of the bank RTL (``make bank-synth``) sets the outline,
because the outline is sized from the synthesized area. Synthesis keeps the
hierarchy, maps at the slow corner (WC) with LVT, RVT and SLVT cells, an
empty adder map and the speed script of ABC, and maps every clock gate
wrapper onto ``ICGx1_ASAP7_75t_R``.

1. Result
=========

The netlist is summarized below, from ``synth_stat.txt``.

==========================  ===============  ===========================
Figure                      Bank             Plan
==========================  ===============  ===========================
Cells (with 4 macros)       9,832            about 24,000
Flops                       2,242            --
Clock gates (ICG)           30, all of RTL   --
Standard cell area          1,358.0 um2      about 3,100 um2
SLVT cells                  31.3%            at most 28%
==========================  ===============  ===========================

The lines that matter from the report::

     9832  5485.82 cfm_bank
     3982  517.532 cfm_rmw$cfm_bank.u_rmw
     1051  158.033 cfm_bank_queue$cfm_bank.u_queue_0

2. Findings
===========

The bank is 41% of the planned size. The outline at 52% utilization is
therefore set by the macros (4,213 um2 of 5,850 um2 placed) and by the
counter column, which needs 168 um of height. The outline script gives a
core of 66.4 x 170.6 um where the architecture estimated 74 x 190 um.

Yosys ``clockgate`` found no register to gate. The RTL gates every wide
register itself, and the 33 enable flops left over all have a reset with
priority over their enable (``$_SDFFE_``). ``clockgate`` leaves such flops
alone, so no gate can hide a reset (design review DR-11). A small test of
the pass showed the rule: of three 4-bit registers, it gated the plain
enable and the enable-over-reset register and kept the reset-over-enable
register ungated.

SLVT was 31.3% of the synthesized cells. Placement removes most of the
synthesis buffers, many of them SLVT, and repair adds LVT buffers. The
placed bank has 18.7% SLVT (run 3), so ``ASAP7_USE_VT`` stays at LVT RVT
SLVT. Later syntheses of the changing RTL gave 25.4%.

3. Not checked
==============

Equivalence of the netlist with the RTL was not run.
