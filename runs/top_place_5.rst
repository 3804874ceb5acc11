=====================================================
Top run 20: layout fixes of route record 3
=====================================================

Run 20 takes the fixes that top run 19's sign-off called for and that need
no RTL (top route record 3, section 4). It ran on bank run 18's views
through placement and the clock tree, and was stopped in global routing
when its machine was replaced. Its databases, logs and placed picture
went with that machine, so the figures below are those read off its logs
while it ran, and nothing of it can be read again. Top run 21 carries the
same flow files with the fixes of section 3.

1. Changes
==========

* The MA macros stand 40 um from the middle channel (``fp::mouth_clear``).
  At 8 um, the crossbar's 9,000 cells settled between the southern macros
  and the vertical tracks overflowed at the mouth's southern edge.
* Beside the bank columns, rows remain only at the outer end of each
  channel, for the lane port buffers (``flow/top_rows.tcl``, before the
  taps). Run 19's lane front cells along the middle channel had moved
  there from the spine and saw the clock up to 100 ps late; such cells now
  move back into the spine, scan cells included.
* The north guide holds the AXI slave and reset synchronizers at a quarter
  of the rows' density. At half, repair and hold buffers filled it, and
  all 363 of run 19's routing violations lay there.
* Every MA read data pin gets a buffer beside the macro before global
  routing (512 buffers, named ``ma_read_buffer_N``, since ``insert_buffer``
  crashed naming them itself in this hierarchical database).
* A hook after global routing repairs slew, capacitance and fanout on the
  global routes' parasitics and routes the changed nets again
  (``flow/top_grt_repair.tcl``). On run 19's global routes the same repair
  alone took setup from -1,654.7 to -546.4 ps in 36 minutes.
* Each bank's clock pin moves up the tree by the levels that bring its
  registers nearest the spine registers that face it (not the top's mean),
  and an early bank gets delay buffers (``BUFx12f``) in front of its pin.
* Scan end cells are named without brackets (``scan_out_N_buffer``), which
  the power run finds in its parasitics.

2. Results
==========

=====================================  ==========================================
Stage                                  Figure read off the run's log
=====================================  ==========================================
Placement                              setup WNS -51.4 ps, TNS -21,461 ps
Clock tree (15.5 minutes)              52,782 cells, 10,137 hold buffers
After the tree's repair                setup WNS -156.5 ps, TNS -417.3 ps,
                                       hold WNS +19.4 ps
Banks after the moves up the tree      -1.9 to +61 ps from their facing
                                       registers, no delay buffer
Global route overflow, 5th iteration   5,672 (501 horizontal, 5,171 vertical)
10th and 15th iterations               4,929 and 1,072
=====================================  ==========================================

The vertical overflow lay at y 320 to 360 um, over the southern MA macros'
band, and fell with each group of iterations. The run was stopped before
global routing ended, so whether it reached zero is not known.

After the tree the worst setup paths ran from the request inputs of lanes
1 and 3 (``lane1_req_valid``, ``lane3_req_valid``) to the lane fronts'
``e0_valid`` registers, which drive the MA macros' chip enables
(``lookup_ce``). The pins stand level with the middle channel, but the
guide took every input of a southern lane to channel 2, so the path ran
down to channel 2 and back up the spine, some 400 um, and its capture
clock came 116 ps before the mean arrival.

3. Next fixes (top run 21)
==========================

* Each lane's ``req_valid`` takes the channel nearest its pin, so that
  those of lanes 1 and 3 use the middle channel; their data bits keep
  channels 0 and 2 (``flow/top_guides.tcl``).
* The aclk chain's scan ports (``scan_in[8]``, ``scan_out[8]``) are timed
  against aclk. Against clk, its input missed hold by 62.6 ps at FF on run
  19 (specification 5.2).
* A bank's clock pin no longer takes a level of the tree that leaves it
  more than 10 ps late where another level leaves it nearer or early,
  since only an early bank can be mended by delay buffers.
* The top runs on eight threads, and the detailed router stops after 20
  passes.
