============================================
Scan flush run 1: every chain of both levels
============================================

``scripts/scan_flush.sh LEVEL`` (``make scan-flush`` for both levels)
checks that every scan chain of a netlist shifts. It first traces each
chain in the netlist itself, from ``scan_out[k]`` back through buffers,
inverters and each scan flop's ``SI`` and, at the top, through the banks'
``scan_out`` and ``scan_in`` pins, to a ``scan_in`` port. The trace gives
each chain's length and inversion. A testbench then holds the design in
shift mode and shifts a pattern through all chains at once, in Verilator
from three register starts and, for the bank, in Icarus with four states.
Every chain must return its pattern at ``scan_out`` after exactly its
traced length in clocks. The Barathea-CFM requirements ask for this check
under "Verification and sign-off", since ``signoff`` traces no chain.

1. Method
=========

The design is held in shift mode as the shift-mode constraints give it,
with ``scan_en`` and ``test_mode`` at 1. ``clk`` and ``aclk`` are driven by
one shift clock, because each chain is clocked from one of them alone.
``rst_n`` and ``aresetn`` are held high. No scan flop has a reset pin and
``test_mode`` takes both reset synchronizers out of the path, so the resets
cannot reach a chain. Held high, they also keep the unscanned asynchronous
flops out of reset. Every other input is held at 0.

Each chain ``k`` of traced length ``L`` receives the sequence below, and
``scan_out[k]`` is compared at every clock from ``L`` to the end of it.

==================  =============  ==================================================
Part                Length         Finds
==================  =============  ==================================================
Zeros               ``L + 8 + k``  the unknown start, flushed out
Walking one         1              a short or long chain (it must arrive after ``L``)
Zeros               ``L``          a one that stays or repeats
Alternating bits    ``L``          stuck stages, lost or doubled bits
Pseudo-random bits  64             chains swapped or merged (they differ per chain)
==================  =============  ==================================================

The trace fails a chain that is cut, tied to a constant, passes through a
logic cell, meets a net with two drivers, starts at another chain's
``scan_in``, or has no flop. It also fails a scan flop on no chain or on
two, a scan flop whose ``SE`` does not come from ``scan_en``, a clock gate
whose ``SE`` does not come from ``test_mode``, and a flop order that differs
from the stitch's report of its level (``scan_chains.txt``), which a shift
alone cannot see.

Cell models are written at run time by Yosys ``read_liberty`` from the
kit's typical Liberty files of the R, L and SL cells. It skips the ICG
cells, whose function is a statetable, and ``tb/cfm_scan_icg.v`` models
them. The macros use their models in ``models/``. Taps, fill and decap
have no model and are left out of the copy of the netlist that is
simulated: 18,826 tap cells in the top's placed netlist, and none in the
bank's final one, from which ``write_verilog`` had already left them out. Neither netlist holds a latch other than the ICG's, which opens
on the falling edge, so the latch caveat of ``signoff``'s gate simulation
does not arise. Verilator has two states, so an unknown at ``scan_out``
shows only as a mismatch in one of its three starts (all zeros, all ones,
random). Icarus keeps unknowns and fails on one itself.

2. Chains
=========

The chains traced in the bank's final netlist are listed below. Chain 0 has
an even number of flops and the others end on the stitch's inverter, so no
chain inverts from end to end.

=====  =====  ==========  ====================================  =============================
Chain  Flops  Inversions  First flop                            Last flop
=====  =====  ==========  ====================================  =============================
0      980    980         ``u_queue_0/g_entry[1].entry_q[17]``  ``req_data_q[142]``
1      981    982         ``req_data_q[114]``                   ``req_data_q[274]``
2      981    982         ``req_data_q[273]``                   ``cfg_data_q[39]``
3      981    982         ``cfg_data_q[20]``                    ``u_rmw/threshold_value[24]``
=====  =====  ==========  ====================================  =============================

The top's chains, traced in the placed netlist with the banks filled by the
bank's final netlist, are listed below. Each of chains 0 to 7 runs from its
``scan_in`` through one bank chain in each row of its column, rows 0 to 3,
and then through a slice of the spine's ``clk`` flops to its ``scan_out``.

=====  =====  ==========  =====================  ===========  ================================
Chain  Flops  Inversions  Banks, bank chain      Spine flops  Last flop
=====  =====  ==========  =====================  ===========  ================================
0      5045   5046        0, 2, 4, 6; chain 0    1125         ``u_core_reset_sync/sync_q[0]``
1      5050   5054        0, 2, 4, 6; chain 1    1126         ``u_fanout_0/cfg_data_q[8]``
2      5049   5054        0, 2, 4, 6; chain 2    1125         ``u_fanout_0/bank_req_valid[2]``
3      5050   5054        0, 2, 4, 6; chain 3    1126         ``u_fanout_0/bank_req_valid[0]``
4      5045   5046        1, 3, 5, 7; chain 0    1125         ``u_fanout_0/bank_req_valid[4]``
5      5050   5054        1, 3, 5, 7; chain 1    1126         ``u_fanout_0/bank_req_data[92]``
6      5049   5054        1, 3, 5, 7; chain 2    1125         ``u_fanout_0/bank_req_data[90]``
7      5050   5054        1, 3, 5, 7; chain 3    1126         ``u_scheduler/cfg_valid[0]``
8      376    376         none (``aclk`` flops)  376          ``u_axi_regs/ar_addr_q[5]``
=====  =====  ==========  =====================  ===========  ================================

3. Results
==========

The runs are listed below. Each ran from the project's root into the folder
named under ``build/scan_flush/``. The top's netlists before the final one
were written from the stage's database by the script itself
(``scripts/scan_flush.sh top STAGE``), or, where marked as renamed, by
hand with the renaming of section 5 and given as ``TOP_NETLIST``.

=====  =======================  ====================  ====================  ==========================  ==========
Level  Netlist                  Trace                 Simulation            Folder                      Time
=====  =======================  ====================  ====================  ==========================  ==========
bank   final (``6_final.v``)    PASS, 4 chains        PASS in three starts  ``bank``                    1 min 51 s
                                                      and in four states
top    placed (``3_place``),    FAIL, chains 0 to 7:  FAIL, 8 of 9 chains   ``top_3_place``             4 min 51 s
       as written               two drivers on        (chain 8 passes)
                                ``scan_out``
top    placed, eight nets       PASS, 9 chains        PASS in three starts  ``top_3_place_renamed``     4 min 45 s
       renamed
top    placed, eight nets       (same harness)        PASS in four states,  ``top_3_place_four_state``  61 min
       renamed                                        no unknown
top    clock tree (``4_cts``),  FAIL, as placed       FAIL, 8 of 9 chains   ``top_4_cts``               4 min 33 s
       as written
top    clock tree, eight        PASS, 9 chains        PASS in three starts  ``top_4_cts_renamed``       4 min 19 s
       nets renamed
top    clock tree, eight        PASS, 9 chains        PASS in three starts  ``top_4_cts_four_state``    66 min
       nets renamed                                   and in four states
=====  =======================  ====================  ====================  ==========================  ==========

The script runs the four-state simulation at the top only with
``SCAN_FLUSH_FOUR_STATE=1``, since it takes an hour there against 70 s for
the bank. The clock tree netlist was run that way, with one build job. The
placed top's four-state run was made by hand with the script's ``iverilog``
and ``vvp`` commands, on a harness and netlist copy identical to those of
``top_3_place_renamed``. In every passing run each walking one came out after
exactly its chain's traced length, and no chain had an error. Each line of
the runs reads as below (the bank's chain 1 in four states)::

    four_state: CHAIN 1 length 981 inverts 0 walking_one 981 errors 0 first_error -1 unknown 0 PASS
    SCAN FLUSH PASS bank: 4 chains, netlist build/cfm_bank/results/asap7/cfm_bank/base/6_final.v

Verilator built the top's harness in 276 s on two threads and simulated its
20,280 clocks in about 1 s a start.

4. Bad inputs
=============

Each bad input below is the bank's final netlist with one pin changed, run
as ``BANK_NETLIST=FILE scripts/scan_flush.sh bank``, or the script run
without its netlist or tools. Every one failed.

==================  =================================  ================================  ================================
Bad input           Change                             Trace                             Simulation
==================  =================================  ================================  ================================
``si_other_chain``  ``SI`` of chain 2's flop 500 from  FAIL: ``scan_out[2]`` fed from    FAIL chain 2: 614 errors
                    ``QN`` of chain 1's flop 300       ``scan_in[1]`` through 782 flops  in all four runs
``cut``             ``SI`` of chain 0's flop 600       FAIL: chain 0 cut, its 980        FAIL chain 0: length 0
                    tied low                           flops on no chain
``swapped``         chain 1's flops 100 and 101        FAIL: order differs from the      PASS, since a shift cannot
                    exchanged                          stitch report at flop 100         show order
``se_low``          ``SE`` of chain 3's flop 400       FAIL: ``SE`` from a constant      FAIL chain 3: walking one after
                    tied low                                                             947 clocks, 306 errors
``icg_low``         ``SE`` of one clock gate tied      FAIL: ``SE`` from a constant      FAIL chain 0: 506 errors from
                    low                                                                  clock 2,950
``clock_low``       ``CLK`` of chain 1's flop 700      PASS                              FAIL chain 1: 2,497 errors from
                    tied low                                                             zeros, 520 from ones and random,
                                                                                         3,017 unknowns in four states
``missing``         ``BANK_NETLIST`` names no          FAIL: no netlist                  not run
                    file
no tool             ``PATH=/usr/bin:/bin``             FAIL: no yosys on PATH            not run
==================  =================================  ================================  ================================

The flops changed are ``u_queue_2/g_entry[7].entry_q[49]`` (whose ``SI``
then comes from ``u_queue_1/g_entry[6].entry_q[37]``), ``req_data_q[72]``,
``u_queue_1/g_entry[1].entry_q[51]`` with ``u_queue_1/g_entry[7].entry_q[4]``,
``u_rmw/rsp_data[18]`` and ``u_queue_3/g_entry[0].entry_q[37]``. The clock
gate is ``u_queue_0/g_entry[0].u_clock_gate/u_icg``. The runs are in
``build/scan_flush/bad/NAME``. The run with a clock pin tied low shows the
simulation failing where the trace passes::

    SCAN TRACE PASS
    zeros: CHAIN 1 length 981 inverts 0 walking_one 1 errors 2497 first_error 981 unknown 0 FAIL
    ones: CHAIN 1 length 981 inverts 0 walking_one -1 errors 520 first_error 1971 unknown 0 FAIL
    four_state: CHAIN 1 length 981 inverts 0 walking_one -1 errors 0 first_error -1 unknown 3017 FAIL
    SCAN FLUSH FAIL bank: simulation (see build/scan_flush/bad/clock_low/run_*.log)

The zeros and ones starts give different counts there, which shows that
Verilator's register fill at run time took effect.

5. The top netlist's scan outputs
=================================

The floorplan's port buffers drive eight nets named ``scan_out[0]`` to
``scan_out[7]`` in the top's database. ``flow/top_scan_stitch.tcl`` moves
each port onto the end of its spine segment and keeps the old net, which
still carries the bank chain's output to the segment's first flop. That
net keeps the port's name, so ``write_verilog`` writes it as the port's
bit, and the written netlist drives each of ``scan_out[0]`` to
``scan_out[7]`` from two cells::

    FAIL chain 0: cfm_top: net scan_out[0] has 2 drivers (assign, output1105)
    FAIL chain 7: cfm_top: net scan_out[7] has 2 drivers (assign, output1112)
    SCAN FLUSH FAIL top: chain trace (see build/scan_flush/top_3_place/trace.log)

The database itself is sound, since there the two are separate nets. The
written netlist, however, shorts the bank chain's output onto the port,
and every simulation, equivalence check or LVS that reads it will see
that. Renaming the old net when its port moves, in the stitch procedure of
``flow/top_scan_stitch.tcl``, removes the fault. To run the rest of the
check, the placed top was written a second time after renaming the eight
nets in the build folder only::

    foreach net [$block getNets] {
      if {[llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] != "NULL"} {
        $net rename "[$net getName]_bank"
      }
    }

In the same netlist ``scan_out[1]``, ``scan_out[3]`` and ``scan_out[8]`` are
driven straight by a flop's ``QN``, ``scan_out[0, 2, 4, 6]`` by the stitch's
inverter and ``scan_out[5, 7]`` by repair buffers, with no port buffer of
their own. The bank's stitch was given one after its first sign-off run
failed ``port_buffers`` on the same arrangement.

6. Against the specification
============================

The netlists and both stitch reports agree with section 6 (Scan and test)
of the specification on these points: the bank has four chains from
``scan_in[3:0]`` to ``scan_out[3:0]``, the top has nine, chain 8 holds only
the spine's 376 ``aclk`` flops, chains 0 to 3 pass the even banks and
chains 4 to 7 the odd ones, every clock gate's test enable comes from
``test_mode`` (117 in the placed spine, 763 after the clock tree has
copied them, and 227 in each bank), and every scan flop's enable comes from
``scan_en``. They differ from it in three ways:

* The top's chains 0 to 7 run through their bank chains first, ``u_bank_0``
  (or ``u_bank_1``) to ``u_bank_6`` (or ``u_bank_7``), and then through 1,125
  or 1,126 spine ``clk`` flops to ``scan_out`` on the north edge. The
  specification puts the spine's flops first.
* The top leaves 16 flops without scan, not only the reset synchronizers'
  asynchronous stages. The flow's warnings (FLW-0923) name the two
  asynchronous stages of ``u_core_reset_sync`` and of ``u_axi_reset_sync``,
  the two of each lane front's own ready reset synchronizer
  (``u_lane_front_k/u_ready_reset``), and each lane front's ready register
  (``u_lane_front_k/req_ready``), which has an asynchronous reset and is no
  synchronizer stage. The bank has every flop on a chain.
* Chain 0 ends on ``u_core_reset_sync/sync_q[0]``, the first of the core
  reset synchronizer's two retiming registers. It samples ``async_q[1]`` in
  the same clock domain, so it is not the first stage of a crossing. The
  specification's rule that no chain ends on a synchronizer's first stage
  does not say whether it covers this register.

The specification gives no chain lengths. Those of section 2 follow from
the stitch: the bank's 3,923 scan flops in four chains, and the spine's
9,004 ``clk`` flops divided among chains 0 to 7.

7. Not checked
==============

The top's final netlist did not exist when this record was written, so
``scripts/scan_flush.sh top`` fails on it today with ``no netlist``. The
top was checked on its placed and clock tree netlists only, and passed
only after the renaming of section 5. A clock tree run of the top started
again after those runs, so its later databases are not the ones checked
here.

The simulation has no delays, so it shows that every chain is connected
and clocked, not that it meets hold in shift mode, which ``signoff`` times.
``clk`` and ``aclk`` shift in step, and the trace does not check that each
chain stays on one clock (the stitch scripts do). The resets were held high
only. The 16 unscanned flops of the top, capture with ``scan_en`` at 0 and
the test coverage of any pattern set are outside this check. At the top
the default run has two states, so an unknown at ``scan_out`` is found only
through its three starts, unless the four-state run is asked for.
