=================================
Top run 2: floorplan and placement
=================================

The top was floorplanned on a bank abstract of the bank's placed size and
placed (``make top-place`` through the stage wrapper of the top flow, with
6 threads) from a copy of the RTL taken before the last spine changes. It
was timed at the slow corner with ideal clocks and placement parasitics.
The bank's timing view was that of the placed bank, so every figure is an
estimate.

.. image:: cfm_top_placed.png
   :width: 160

The picture shows the eight banks, mirrored in pairs about the spine, and
the four MA macros beside the middle channel. Standard cells are not drawn
at this scale.

1. Result
=========

The placed top is summarized below.

===============================  ====================  ==================
Figure                           Placed top            Plan
===============================  ====================  ==================
Die                              214.8 x 798.1 um      about 200 x 800 um
Bank outline                     75.4 x 187.9 um       74 x 190 um
Placed instances (no banks)      60,986                --
Setup WNS, TNS (func, slow)      -417.9 ps, -46.5 ns   at least -45 ps
Hold WNS (fast, before tree)     +15.3 ps              --
Global placement overflow        0.19                  --
Global placement time            20 min                --
===============================  ====================  ==================

An earlier placement of the same netlist, not kept as a run, had a setup
WNS of -1,062 ps. Its worst paths ran from
the ``rst_n`` pin on the north edge to the lane ``ready`` outputs on the
long edges and the lane fronts' ready registers::

    Startpoint: rst_n (input port)
    Endpoint: lane1_req_ready (output port clocked by clk)
                            -1062.5   slack (VIOLATED)
    Startpoint: u_crossbar/defect_valid[6]$_SDFF_PN0_
    Endpoint: u_defect_irq/defect_first[104]$_SDFFE_PN0P_
                             -165.4   slack (VIOLATED)

2. Findings and next fixes
==========================

The asynchronous ready path crosses about 400 um from the north edge to
the middle of the long edges within its 489 ps bound. The local copy of the
synchronizer's first stage stands in the lane front, but the ``rst_n`` net
that reaches it is one long unbuffered wire at placement. The fix is a
buffered reset trunk down the spine placed by script, and the lane fronts'
synchronizers held at the channel mouths.

The defect events cross from the crossbar's return registers at the spine
centre to ``cfm_defect_irq`` at the north end in one cycle. The fix is a
pipeline register at the spine centre, or ``cfm_defect_irq``'s ``clk`` side
at the centre, since the event has no latency requirement.

3. Not checked
==============

The clock tree, routing, extraction and ``signoff`` were not run on the
top. Lane port slack and global-route overflow per channel (design review
DR-13) are not yet measured.
