======================================
Top runs 10 and 11: spine timing fixes
======================================

Run 3 left the placed top at a WNS of -141.5 ps in ``func`` mode, in five
classes of paths whose causes lay in the spine's RTL. The spine was changed
for each class, verified on RTL, and synthesized and placed again with the
same flow settings (``make top-place``, then ``make top-timing``). Run 10
placed the first set of changes, and run 11 added a registered command start
in the indirect engine. All timing is before the clock tree, with ideal
clocks, on the MA macros' typical view and the bank's Liberty model, and is
an estimate. The bank and its ports are unchanged.

The committed picture now shows top run 19 (top place record 4).

1. RTL changes
==============

The changes are listed below against run 3's path classes.

=================================  ================================  ==========================================
Run 3 path, worst                  Cause                             Change
=================================  ================================  ==========================================
Lane front head to scheduler E3,   The head's bank decode, its       Each buffer entry keeps the bank
-141.5 ps, 135 endpoints           fan-out buffers, the slot search  one-hot. The reservation register holds
                                   and the per-bank request          each lane's request with the slot at its
                                   multiplexer in one cycle          head's bank and each bank's grant, and
                                                                     the fan-out selects the granted lane
Crossbar lane output to            ``INVx1`` after the flop's        The lane output registers hold the
``rsp`` port, -103.5 ps            inverting output, unsized         response inverted, so the flop's
                                                                     ``QN`` drives the port buffer directly
Scheduler select to crossbar       One select register drove 128     The scheduler sends the select one cycle
E10, -100.2 ps, 250 endpoints      bits at three mouths              early, and the crossbar registers it
                                                                     one-hot for every group of 32 bits
MA macro read to buffer entry,     Macro read, entry select,         The selected 32-bit entry is registered
-86.5 ps                           classifier and buffer write       at a new stage E2, and the classifier
                                                                     works from that register
Scheduler to lane front buffer,    ``head_pop`` reached the ring     Every arriving request is written at the
-87.3 ps                           entries' clock gate enables       write position, so ``head_pop`` moves
                                                                     only the pointers and the count
Indirect engine to scheduler,      The request and the grant made    The request is registered at the
-77.8 ps                           a round trip in one cycle         scheduler and the grant on its way back
Register file to indirect data     The command's sequence compare    (Run 11) The command's valid and sequence
word, -34.1 ps in run 10           and the data word's select in     number are registered in the engine
                                   one cycle across the spine        before the start decision
=================================  ================================  ==========================================

The MA entry stage uses one of the two spare cycles of the latency limit.
The uncontended latency is now 11 cycles, and 12 at the 3 of 128 arrival
phases where the earliest slot meets the sweeper, against the limit of 13.
It is the same for every bank. The ring write is safe because ``ready``
leaves room for every descriptor in flight, so the write position is
always free when a request arrives.

2. Verification on RTL
======================

The final RTL was run through ``signoff run signoff/cfm_top.toml --only
lock,design,bench,coverage,mutants -j 4``. The lock item had no locked
limits to compare in that checkout and gave N/A::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 417 s
        note: survivor 92 (control): rtl/cfm_bank_issue.sv:106: u_bank_4.u_issue.port_free stuck at 1 in 'cfg_due & port_free', in the logic of u_bank_4.u_issue.cfg_grant
        note: survivor 105 (control): rtl/cfm_rmw.sv:114: u_bank_1.u_rmw.s2_lane_op stuck at 1
    figures: bench_desc_per_kcycle=3057 bench_hot_bank_desc_per_kcycle=492 bench_latency_uncontended_max=12 bench_latency_bank_spread=0

Mutants were caught 30 of 30 over all modules and 18 of 20 in control
logic. Both survivors are in the bank and are those of bench run 1. The
four-state run (``scripts/fourstate.sh``) ends with ``FOURSTATE PASS``. The
model's self-test (``make model``) passes 25 of 25 cases and gives
desc_per_kcycle 3,057.9, hot_bank_desc_per_kcycle 492.2, latency 12 and
spread 0.

3. Result
=========

The three placements are compared below. Setup is at the slow corner, hold
at the fast corner, both from ``make top-timing``. Utilization counts
standard cells, taps and macros over the core.

====================  =============  =============  =============
Figure                Run 3          Run 10         Run 11
====================  =============  =============  =============
WNS func              -141.5 ps      -34.1 ps       -7.5 ps
TNS func              -27,585 ps     -110.6 ps      -45.6 ps
Hold WNS func         -8.7 ps        -9.2 ps        -6.9 ps
WNS shift             -87.3 ps       +0.6 ps        -2.0 ps
TNS shift             -4,242 ps      0.0 ps         -6.1 ps
Hold WNS shift        +13.6 ps       +14.3 ps       +13.6 ps
Standard cells        43,248         39,898         40,416
Cell area             8,120.3 um2    8,188.0 um2    8,231.7 um2
SLVT                  20.9%          21.8%          20.9%
Utilization           75.4%          75.4%          75.5%
====================  =============  =============  =============

The synthesized spine has 34,462 cells against 38,189 for run 3's netlist.
The scheduler fell from 11,308 to 8,677 cells and the crossbar from 10,822
to 6,927, while each lane front grew from 1,871 to about 2,190 and each
fan-out from 786 to 1,156.

The lines that matter from run 11's report (func, slow)::

    worst slack max -7.5
    tns max -45.6
    worst slack min -6.9
    Cells: 40416 standard cells without taps, 8231.7 um2, SLVT 20.9%

Run 11 has 22 violating endpoints in ``func`` mode, against 704 in run 3.
They are listed below by source and destination.

=====================================  ==========  ==========  ==========================
Path                                   Worst       Endpoints   Cause
=====================================  ==========  ==========  ==========================
Lane front head or scheduler map to    -7.5 ps     7           Arbitration, then
a lane front's buffer pointers and                             ``head_pop`` across the
count                                                          spine into two levels of
                                                               pointer logic
Indirect engine lane select to its     -5.3 ps     13          One select register
data word                                                      drives the four MA rows'
                                                               multiplexer, 512 inputs
Crossbar return register of row 0 to   -1.2 ps     2           A long wire from row 0,
the indirect answer register                                   then the eight-way select
                                                               of the return registers
=====================================  ==========  ==========  ==========================

Before its repair, the placement saw 449 violating endpoints in run 11 and
397 in run 10, against 1,925 in run 3, and repaired 30% of them in each run.

4. Not checked and not met
==========================

No clock tree, global route or parasitic extraction was run. Hold at the
fast corner is not repaired before the clock tree. The indirect engine and
the defect interrupt logic are still placed freely, and settle near the
middle of the spine. Their handshake with the scheduler is now registered
at both ends, but the engine's MA row read and the defect events toward the
``aclk`` side have not been timed for a place at the north end, so the
placement guides were left as they are.

``make top-check`` finds every supply pin connected in both runs and fails
on the same lines as in run 3 (the func check stops the target, and the
shift check was run by itself)::

    FAIL: cfm_top_func.sdc: Warning: There are 2 input ports missing set_input_delay.
    FAIL: cfm_top_shift.sdc: Warning: There are 2 input ports missing set_input_delay.
    FAIL: cfm_top_shift.sdc: Warning: There are 17865 unconstrained endpoints.

The two inputs are ``rst_n`` and ``aresetn``, bounded by ``set_max_delay``
alone, and the unconstrained endpoints are the registers behind clock gates
in shift mode, as explained in the record of runs 2 and 3.

The lock check compares nothing in this checkout, because the locked limits
are not beside it. Gate-level simulation and the scan chains were not run.
Runs 10 and 11 were each placed once, and run 3's record found worst paths
80 ps apart between two placements of one netlist, so the 7.5 ps of run 11
carries that uncertainty.
