=======================================
Bank runs 13 to 15: first sign-off runs
=======================================

``signoff run signoff/cfm_bank.toml -j 6`` judged the routed bank of run 12
and then two rebuilds, each of which fixed the miss before it. The bench,
gate simulation, coverage and mutants run through the top-level testbench,
with all eight banks in place. The macros have a typical view only, so
their paths and the power and drop figures are estimates.

1. Run 13: the routed bank of run 12
====================================

Every check but two passed::

    FAIL  electrical   12 of 13 items passed, 121 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cfm_bank: run once with --record, and commit it
    SIGNOFF FAIL cfm_bank (not signed off): 26 passed; failed: electrical, record

The RTL ties ``scan_out`` low, so the flow put no buffer on those ports,
and the scan stitch connected each chain's end to its port directly. The
three chains of odd length end on the stitch's inverter, which counts as a
driver. Chain 0 has 980 flops and so ended on a flop's QN. The stitch now
puts a ``BUFx2`` between every chain's end and its port. The record had no
rows, since the bank had never been recorded.

2. Run 14: scan outputs buffered, figures recorded
==================================================

The bank was rebuilt from placement with the new stitch and judged with
``--record``, which wrote the first rows of ``runs/signoff.csv``. The port
buffers passed, and a new miss came up::

    FAIL  electrical   7 of 13 items passed, 186 s
            fail slew/func/SS: 29 pins over; worst u_queue_2/g_entry[6].entry_q[18]$_DFF_P_/SE 0.3445 ns (at most 0.32)
            fail slew/func/FF: 29 pins over; worst u_queue_2/g_entry[6].entry_q[18]$_DFF_P_/SE 0.3501 ns (at most 0.32)
    SIGNOFF FAIL cfm_bank (not signed off): 26 passed; failed: electrical

All 29 pins are scan enable inputs. The worst leaf of the scan enable's
buffer tree is one ``BUFx10`` driving 90 SE pins, with 86 to 109 fF
extracted. Repair had met the 320 ps limit on its estimate of the wires,
and the changed placement left this net a little longer than in run 12,
where the same check passed. Repair now aims 20% under the limit
(``SLEW_MARGIN``), at placement and at global routing.

3. Run 15: slew margin
======================

The bank was rebuilt from placement once more with the margin, and every
check passed::

    PASS  electrical   13 of 13 items passed, 61 s
    PASS  slack        36 of 36 items passed, 61 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The margin cost 11 um2 of cells and 5 ps of setup slack against run 14.
Nothing fails, so ``signoff/pending`` holds no row for the bank.

The flow's own figures for this build are given below, setup at SS in
``func`` mode and hold at FF. The setup slack after the tree was exactly
zero, on the tick path of section 5.

=====================  ========  ==========  ============  ========
Figure                 Placed    Clock tree  Global route  Final
=====================  ========  ==========  ============  ========
Setup WNS              +30.5 ps  0.0 ps      +4.7 ps       +35.8 ps
Hold WNS               -8.3 ps   +10.0 ps    +10.0 ps      +5.5 ps
Standard cells         14,297    17,385      17,535        17,535
Hold buffers added     --        2,737       122           --
=====================  ========  ==========  ============  ========

The build was repeated from the clock tree after comments alone had
changed in the tree's scripts, and gave the same figures.

4. Figures
==========

The figures that sign-off gave are listed below.

=========================  ============  ============  ============
Figure                     Run 13        Run 14        Run 15
=========================  ============  ============  ============
Setup slack, SS            +41.6 ps      +40.9 ps      +35.9 ps
Hold slack, FF             +7.0 ps       +6.5 ps       +7.3 ps
Clock skew, worst corner   44.2 ps       46.3 ps       45.4 ps
Mean clock latency, SS     204.7 ps      202.2 ps      201.3 ps
Clock pin slew, TT         47.8 ps       48.6 ps       49.2 ps
Port register skew         29.6 ps       26.5 ps       26.1 ps
Static drop                0.58%         0.58%         0.58%
Power                      23.16 mW      23.14 mW      23.14 mW
Standard cells             17,451        17,411        17,535
Cell area                  2,689 um2     2,685 um2     2,696 um2
Utilization                53.3%         53.3%         53.4%
DRC markers, judged rules  0             0             0
Router violations          0             0             0
Verdict                    FAIL          FAIL          PASS
=========================  ============  ============  ============

The limits are 60 ps for clock pin slew at TT, 44.5 ps for port register
skew (5% of the period) and 1.0% for the drop.

5. The worst setup path and the RTL change it calls for
=======================================================

Setup is met in every run, but the worst path has been the same since
placement, and it held the slack after the tree to between 0 and 9 ps.
It starts at the bank's tick register, whose bits fan out to the four
queues, where each queue compares the slot of the request in the input
register with the tick (``push_due`` in ``cfm_bank_queue``). The compare
selects the head's due bit, which feeds the lane grants in
``cfm_bank_issue``, and the grant selects the entry onto the address pins
of all four macros. The tick's clock-to-output, its fan-out and the 5-bit
compare take 367 ps of the 889 ps period at SS.

The RTL change is to register that compare at the bank's input, as the
queue entries already do for their own slots. ``cfm_bank`` would hold a due
bit per lane beside ``req_data_q``, loaded with ``reqN_data`` slot equal to
``tick_next`` in the same edge that loads the input register, and pass it to
the queue in place of the compare on ``push_data``. The indirect access
would get the same treatment (``cfg_arrival_due``). The compare then sits
on the input port path, which had more than 200 ps of slack, and the path
to the macros starts at a register. No cycle of latency changes.

6. Run 16: the same database under the current spine
======================================================

The spine's RTL changed after run 15 (top runs 10 and 11), and the bench,
gate simulation and mutants of the bank run inside the top. Run 15's
database was therefore signed off again, unchanged, and its figures
recorded (``signoff run signoff/cfm_bank.toml -j 6 --record``)::

    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  drc          3 of 3 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 495 s
    figures: bench_desc_per_kcycle=3057 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0 ... setup_slack_ns=0.03585 hold_slack_ns=0.007311 ...
    SIGNOFF PASS cfm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Only the bench figures moved, with the latency now 12. The mutant check
passed its bars but left seven mutants of the bank alive (four of the
``all`` draw and three of ``control``): bit 8 of the defect data register,
the threshold load select of entry 1, the port-free term of the issue
logic twice, the reset term of one queue entry's clock gate enable, the
response valid, and the late compare of a configuration access. Each needs
a better test or a shown reason why no input reaches it. Bench mutants run
2 gives both: two are now caught, and five are argued unreachable.

7. Not checked
==============

The deck ran on 36 of the die's 152 windows, and 12,718 markers of the 13
rules that stock blocks also break were not judged. The macros are black
boxes in DRC and LVS. The bank's Liberty views were not compared with flat
timing, which the top's sign-off does not judge either.
