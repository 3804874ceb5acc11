=====================================================
Top runs 21 and 22: the global router's detours
=====================================================

Top run 21 is the first build of the top from a clean build folder on a
new machine: the bank was built again from the same files (bank run 18's,
with the same sign-off figures, section 1), and the top from synthesis
with the fixes listed in top place record 5, section 3. It placed and
built its tree within a few picoseconds of the period, then lost about
two nanoseconds at global routing, where the router cleared its overflow
by detours. The detours, their cause and the fix tried in top run 22 are
below. Neither run reached the detailed route.

1. Bank rebuilt
===============

``make bank-final bank-views`` built the bank in 26 minutes on six threads
from an empty build folder, and ``signoff run signoff/cfm_bank.toml``
gave::

    figures: ... synth_cells=13994 die_area_um2=13923 core_area_um2=12815 cell_area_um2=2704.5
             wire_length_um=1.4066e+05 power_mw=23.306 period_ns=0.889 setup_slack_ns=0.018894
             hold_slack_ns=0.006335 timed_endpoints=17388 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS cfm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

These are bank run 18's figures to the last digit (+18.9 ps setup at SS,
+6.3 ps hold at FF, 23.306 mW), so the bank's flow repeats exactly from
committed files, and ``runs/signoff.csv`` is unchanged.

2. Top run 21
=============

Run 21 placed and built its tree close to the period. Figures from
``flow/report_timing.tcl`` on each database (func mode, SS for setup and
FF for hold)::

    Timing: 3_place.odb with cfm_top_func.sdc
    worst slack max -2.0
    tns max -2.6
    worst slack min -11.0
    Cells: 40641 standard cells without taps, 8257.3 um2, SLVT 18.7%

    Timing: 4_cts.odb with cfm_top_func.sdc
    worst slack max -3.2
    tns max -11.6
    worst slack min 16.9
    Cells: 52805 standard cells without taps, 9393.1 um2, SLVT 14.6%

Against run 20 (-156.5 ps after the tree), the request inputs of lanes 1
and 3 now meet through the middle channel. The tree's hook left the banks
from -6.4 to +24.6 ps from the spine registers that face them, against
-1.9 to +61 ps on run 20; banks 6 and 7 have no level left above their
pins that makes them earlier (+24.6 and +21.6 ps).

The global route cleared its overflow after 23 of its 50 extra iterations
(44 minutes). Its reports every five iterations gave 5,489, 4,841, 702
and 39 tracks over. Timed on the global routes' parasitics by the stage
itself, before the hook's repair::

    worst slack max -1988.1
    tns max -1210536.9

The hook's repair of the design rules then worked through its nets at
about 4 a second, which would have taken it some four hours, and was
stopped after 30 minutes with 48,489 of 55,489 nets left. No database of
the global route was written.

3. Diagnosis
============

The same clock tree database was routed globally in a session of its own
with no extra iterations, so that the overflow stays where the first pass
left it (18,664 tracks) and no net is detoured. On those routes::

    worst slack max -89.4
    tns max -3335.8

so the layer assignment of the first pass costs about 86 ps, and the
iterations that remove the overflow cost the other 1.9 ns. The fifth
iteration's report puts 4,516 of its 5,489 tracks over in the spine's
vertical tracks between y 320 and 360 um, spread over the whole width of
the spine, level with the southern MA macros (y 264.8 to 348.8 um), where
M1 to M4 are blocked over 33 of the spine's 72 um. The nets named on
those routing cells are mostly the crossbar's own (about 23,500 mentions
of crossbar nets against 6,000 of MA read data and 2,200 of the lanes'
requests). Counting cells by unit in 20 um strips of the placed database,
about 6,000 of the crossbar's cells lie between y 240 and 360 um, between
and below the southern MA macros; the lane fronts and the scheduler fill
the 92 um free of macros around the middle channel.

4. Fixes tried
==============

Three fixes were tried from run 21's databases, each judged at
placement or global route before any detailed route.

* Less reserve on the vertical layers. Run 21's clock tree database was
  routed globally again in a session of its own with a twentieth of M3,
  M5 and M7 kept in reserve in place of a sixth, and none of M5 to M7 over
  the MA macros, which have no pins there. The first reports fell to
  1,671 and 1,367 tracks over (5,489 and 4,841 on run 21), but the
  horizontal tracks then overflowed in the spine at y 280 and 440 um, and
  the iterations stalled: 1,370 after 15, 1,343 after 20, 723 after 25,
  422 after 30, 345 after 35 and 298 after 40, at about three minutes
  an iteration by then. It did not clear within its 50 iterations.
* Top run 22 (first try): MA macros 60 um from the middle channel, so that
  the spine is free of them over 132 um there, the lane registers at the
  channels' mouths kept within 40 um, and the crossbar's cells that no
  other guide claims moved into the spine between the two bands of MA
  macros. The guide moved 2,568 of its 4,755 cells, which piled up against
  the box's southern edge (2,702 crossbar cells between y 320 and 340 um).
  Hold repair after the tree then ran out of buffers::

      final |       4 |   10222 |            0 |    +0.7% | -58.282 | -3889.304 | u_crossbar/lane_data_n_q[197]$_DFFE_PP_/SI
      [ERROR RSZ-0060] Max buffer count reached.

  on scan inputs between crossbar registers behind different clock gates,
  which the pile-up had put side by side (run 21 needed 3,176 hold
  buffers). The guide was dropped.
* Top run 22 (second try): the same macro places without the crossbar's
  guide. Placed, it gave setup -6.5 ps (TNS -10.5 ps) and hold -8.9 ps on
  40,724 cells, but the crossbar settled in the same place, now again
  between and below the southern macros, which had moved 20 um south
  (about 3,600 of its cells between y 240 and 340 um).
  After the tree it gave setup -25.8 ps and hold -69.4 ps on 52,419
  cells: hold repair stopped after 226 buffers (``RSZ-0064``) on a scan
  input of the scheduler's configuration registers, where run 21's had
  added 3,176 and met its margin. Its global route nonetheless overflowed
  far less, with 201, 97, 40, 59 and 7 tracks over at the reports of the
  5th to 25th iterations (5,489 to 39 on run 21), and cleared in 22
  minutes. On its routes, before the hook's repair::

      worst slack max -1154.1
      tns max -126210.0

  which is 834 ps and a tenth of the TNS better than run 21, but still
  far from the period. The hook's repair of the design rules then went
  at about 30 nets a second, but stopped after 8,000 of 55,103 nets, when
  one of its wire buffers (``wire43688``), put over a bank, could not be
  legalized within the placer's default reach of 500 sites and 100 rows
  (``DPL-0036``), which the hook's own wrapper of ``detailed_placement``
  does not widen for the legalization inside the repair. No database of
  the global route was written.
* Top run 22 (third try, from run 21's geometry): the spine between the
  two southern MA macros keeps no rows, so that global placement itself
  puts the crossbar elsewhere and the band carries only the wires that
  cross it. Its result is in section 5.

5. Third try
============

Run 22's third try (``fp::rowless_boxes`` with the spine between the
southern MA macros) placed with setup -2.7 ps (TNS -12.6 ps) and hold
-8.2 ps on 40,622 cells. Its placement has no cell in the band between
y 264.8 and 348.8 um; the crossbar's cells moved to the middle (about
5,300 of them between y 340 and 440 um, against 6,000 between 240 and
360 um on run 21) and the scheduler moved north, to y 460 to 560 um.
The fan-out registers of row 2, which the guide puts level with the
bank's pins behind the macro, stand above and below the band instead.
The tree left banks 0, 1, 6 and 7 from 31.0 to 42.2 ps late against the
spine registers that face them, with no earlier level of the tree above
their pins. Its hold repair after the tree stopped with 256 hold buffers
at -37.3 ps (``RSZ-0064``) on a scan input of the AXI slave's address
register (``u_axi_regs/aw_addr_q[0]``).

Its global route overflowed far less than run 21's, with 578, 206, 107,
95 and 20 tracks over at the reports of the 5th to 25th iterations, most
of them now at y 240 um, below the band, and cleared after about 28
iterations. Timed by the stage on its routes, and in a session of its own
on the same clock tree database (``global_route`` with no extra iterations,
then with 50)::

    no extra iterations   worst slack max -53.5     tns max -2194.6
    after the iterations  worst slack max -1495.6   tns max -548841.2   (the stage)
                          worst slack max -1572.7   tns max -444545.9   (own session)

So the empty band took three quarters of run 21's overflow away, but
the iterations still cost about 1.4 ns. The worst paths of the own
session are single nets that the iterations detoured and that nothing
buffers: a fan-out register of row 2, which the guide would put level
with bank 4's pins behind the southern MA macro and which now stands
beside the band, drives 74.5 fF from its ``QN`` with 963 ps of slew, and
its inverter then drives the four lanes' copies of the bank pin::

     2   74.5  963.0  220.1  946.0 ^ u_fanout_2/bank_req_data[57]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
              1963.6  623.4 1569.4 ^ u_fanout_2/_1096_/A (INVx1_ASAP7_75t_R)
     4   41.8  836.8  964.6 2534.0 v u_fanout_2/_1096_/Y (INVx1_ASAP7_75t_R)
               983.3  191.3 2725.2 v u_bank_4/req3_data[57] (cfm_bank)
                            -1304.1   slack (VIOLATED)

and an MA macro's address (``u_ma_table_3`` ``addr_in[7]``, -1,572.7 ps)
and the lane front's slot registers behind it miss the same way. These
are the slew and capacitance misses that the repair after global routing
is there for. On this try it ran to its end in 51 minutes, with 1,078
buffers on 693 nets, and no legalization failed. After the repair and the incremental route of what
it changed (the stage took 1 h 50 min and wrote its database),
``flow/report_timing.tcl`` on ``5_1_grt.odb`` gave::

    worst slack max -1516.0
    tns max -230824.3
    worst slack min -91.7
    tns min -16057.5

The repair halved the TNS but left the worst paths where they were. The
worst now has its buffers, but the wires between them run about 500 um
each and take most of the path, and the last one reaches the bank's pin
with 3,070 ps of slew, which no limit on the buffers' own pins catches::

     2    5.6   64.7  132.2  888.0 v u_fanout_2/bank_req_data[12]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
     1   95.2   24.2   58.7  946.7 v u_fanout_2/wire45359/Y (BUFx16f_ASAP7_75t_R)
     1   12.7   91.5  926.5 1873.2 v u_fanout_2/wire45358/Y (BUFx6f_ASAP7_75t_L)
     4  106.9   81.9   84.1 1957.3 ^ u_fanout_2/_1141_/Y (INVx6_ASAP7_75t_R)
              3070.5 1023.4 2980.7 ^ u_bank_4/req1_data[12] (cfm_bank)
                            -1516.0   slack (VIOLATED)

6. Next fixes
=============

* The crossbar must not settle in a band where M1 to M4 are blocked. The
  third try of run 22 keeps it out and takes three quarters of the
  overflow away; it is the candidate for the next run.
* Nets that the router may detour need buffers before the detours: long
  fan-out nets of the rows whose registers the MA macros push off their
  bank's pins, and the MA addresses. Repair of the design rules with a
  maximum wire length (``repair_design -max_wire_length``) after the tree
  and again after global routing, since buffers placed by capacitance
  alone left 500 um wires between them, and row 1's and row 2's
  registers guided beside the macros rather than behind them, are the
  next changes.
* The repair after global routing needs its buffers legal: its own
  legalization uses the placer's default reach and stopped on a wire
  buffer over a bank (``DPL-0036``). Buffers of long nets must be kept
  off the banks, or legalized with the reach that placement uses, before
  that repair runs.
* Banks 6 and 7 (and 0 and 1 on the third try) have no earlier tree level
  above their clock pins: the trunk that feeds them needs a tap nearer its
  root, or the facing spine registers a later branch.
* ``make signoff`` runs from end to end once the global route stage ends in
  reasonable time.
