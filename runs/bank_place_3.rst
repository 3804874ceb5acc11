==========================================================
Bank runs 17 and 18: shorter outline, interleaved requests
==========================================================

Own checks run 1 found the placed bank of run 15 at 51.08%, under the band
of 52% +/- 0.65. The outline script had allowed 5% of the netlist's cell
area for placement repair. Run 15's placement holds 2,396 um2 of standard
cells against 2,084 um2 in the netlist and 286 um2 added by the scan flops,
so repair had added 26 um2 (1.2%). The allowance had therefore overstated
the placed area by 78 um2, which at 52% is 151 um2 of core, or 2.1 um of
height at the core's width. That is one group of eight rows (2.16 um).

1. Change
=========

The allowance is now 1.2%, as measured on run 15. With it, the core sized
at the aspect of 2.57 needs 181.53 um of height, 0.09 um more than 84 groups
of rows. Rounded up to 85 groups, as before, the height would have stayed
at 183.6 um while the width shrank by eight sites, for about 51.4%. The
script now rounds the height to the nearest group, and never below the
counter column. It printed::

    Outline: placement repair                25.0 um2
    Outline: taps (2016)                     58.8 um2
    Outline: core at 0.52                 12815.5 um2
    Outline: core 70.632 x 181.440 um, die 0.000 0.000 74.952 185.760

The width follows the measured area too, so the die is 74.952 x 185.76 um
and not the 75.4 x 185.8 um that taking one group of rows off the old
outline would give. That outline would have been at about 51.7%. The
synthesized netlist was unchanged, so ``make bank-final bank-views`` ran
from the floorplan. The macros stay flush with the core, and the counter
column moves 0.432 um west. The pin band between the session macros is
2.16 um shorter, with a slot pitch of 0.139 um against 0.142 um.

2. Result
=========

The detailed router ended clean after five passes::

    [INFO DRT-0199]   Number of violations = 5676.
    [INFO DRT-0199]   Number of violations = 604.
    [INFO DRT-0199]   Number of violations = 378.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

``make own-bank-utilization`` read the placed database::

    core             12815.5 um2 (70.632 x 181.440 um)
    RESULT PASS utilization 51.96% (52.0% +/- 0.66)

The check derives its band from the outline it reads, and the shorter core
makes one group of rows worth 0.62 points, hence 0.66. The result lies
inside the band of 0.65 as well.

``signoff run signoff/cfm_bank.toml -j 6`` passed every check::

    PASS  slack        36 of 36 items passed, 126 s
    PASS  ir           2 of 2 items passed, 346 s
    PASS  drc          3 of 3 items passed, 381 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The figures moved by less than the record's 2%. The run was repeated with
``--record``, which gave the same verdict and figures, so that
``runs/signoff.csv`` holds this outline's figures. The scan shift
simulation (``scripts/scan_flush.sh bank``) flushed all four chains of the
final netlist (980, 981, 981 and 981 flops)::

    SCAN FLUSH PASS bank: 4 chains, netlist build/cfm_bank/results/asap7/cfm_bank/base/6_final.v

The flow's own figures for each stage are given below, setup at SS in
``func`` mode and hold at FF (``make bank-timing``).

=====================  ========  ==========  ============  ========
Figure                 Placed    Clock tree  Global route  Final
=====================  ========  ==========  ============  ========
Setup WNS              +40.5 ps  +12.1 ps    +9.7 ps       +27.6 ps
Hold WNS               -8.5 ps   +9.5 ps     +10.0 ps      +6.3 ps
Standard cells         14,221    17,293      17,435        17,435
Hold buffers added     --        2,727       128           --
=====================  ========  ==========  ============  ========

The run is compared with run 15 below, whose database run 16 signed off
again. Setup, hold, drop, DRC and skew are the figures of sign-off. The
worst setup path is still the tick compare ahead of the counter macro's
address pins that the record of runs 13 to 15 describes, now ending at
``u_cnt_sram_0`` ``addr_in[1]``.

=============================  ===================  ===================
Figure                         Run 15               Run 17
=============================  ===================  ===================
Die                            75.384 x 187.92 um   74.952 x 185.76 um
Core                           71.064 x 183.6 um    70.632 x 181.44 um
Utilization, placed            51.08%               51.96%
Setup slack, SS                +35.9 ps             +27.6 ps
Hold slack, FF                 +7.3 ps              +7.0 ps
Standard cells, final          17,535               17,435
Cell area, final               2,696 um2            2,686 um2
Static drop                    0.58%                0.60%
DRC markers, judged rules      0                    0
Router violations              0                    0
Clock skew, worst corner       45.4 ps              48.7 ps
Port register skew             26.1 ps              27.7 ps
Power                          23.14 mW             23.09 mW
Verdict                        SIGNOFF PASS         SIGNOFF PASS
=============================  ===================  ===================

The run took 17.6 minutes from the floorplan to GDS on six threads, 11.3 of
them in detailed routing at 9.4 GB. The views took 45 s and each sign-off
run about 8 minutes.

3. Not checked
==============

The deck ran on 36 of the die's 152 windows, and 12,303 markers of the 13
rules that stock blocks also break were not judged. The macros are black
boxes in DRC and LVS. The five bank mutants that survive are those that
bench mutants run 2 argues unreachable from the top's ports. The top has
not been built on this abstract. Its die follows the bank's and gets
8.64 um shorter and 0.86 um narrower, so its committed bump list and the
figures of top runs up to 14 belong to the old outline.

4. Run 18: request pins interleaved
===================================

The top drives the four request ports of a bank from one register a bit,
so each such net has four pins on the bank. With the pins grouped by lane,
the four pins of a bit stood up to 36 um apart along the bank's edge. At
the top their Steiner trunks ran in the one column of routing cells that
holds the pins, and that column overflowed by about 70 tracks a cell in
every row (top run 15). The pin script now places the request pins bit by
bit, lanes 0 to 3 side by side, with the valid bits first. The outline is
run 17's. The script printed::

    Pins: 615 signal pins from y 46.31999999999999 to 139.44 um, slot pitch 0.144 um

Synthesis ran again because its script changed, with the same netlist of
13,994 cells. The router ended clean after six passes::

    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/cfm_bank.toml -j 6`` passed with the current spine in
the bench, and was repeated with ``--record``::

    slack setup/func/SS  0.018894 ns (at least 0), cfg_data_q[0]$_DFF_P_/QN to u_cnt_sram_0/u_macro/ce_in
    slack hold/func/FF   0.006335 ns (at least 0), u_queue_2/g_entry[0].due_q$_DFF_P_/QN to u_queue_2/g_entry[0].entry_q[3]$_DFF_P_/SI
    ir drop/VDD          0.56129 % (at most 1), 3.93 mV at clkleaf_macro_1 (21.654, 183.33)
    SIGNOFF PASS cfm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The two runs are compared below, from sign-off.

=============================  ===================  ===================
Figure                         Run 17               Run 18
=============================  ===================  ===================
Request pins                   grouped by lane      interleaved by bit
Setup slack, SS                +27.6 ps             +18.9 ps
Hold slack, FF                 +7.0 ps              +6.3 ps
Cell area, final               2,686 um2            2,705 um2
Static drop                    0.60%                0.56%
Port register skew, SS         27.7 ps              19.1 ps
Power                          23.09 mW             23.31 mW
Verdict                        SIGNOFF PASS         SIGNOFF PASS
=============================  ===================  ===================

Setup lost 8.7 ps, since each lane's input registers now take their bits
from the whole pin band. The worst path is the one that run 17 had in
``shift`` mode, from the indirect access register to the counter macro's
enable.

The plan check (``scripts/check_plan.tcl``, run by ``make bank-check`` and
``make ci-flow``) now takes the four lanes' request pins as one interface
and checks that the pins of every request bit lie within 1.0 um. On run
18's placement it passed, and on run 17's, whose pins are grouped by lane,
it failed::

    PASS: the four lanes' pins of every request bit within 1.0 um (widest 0.444 um, data[40])
    FAIL: the four lanes' pins of every request bit within 1.0 um (widest 35.840 um, data[10])

