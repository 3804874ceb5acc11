=====================================================
Hand-off run 1: views of top run 28 and bank run 20
=====================================================

Barathea-CFM goes to chip integration as ``cfm_top`` with its eight
``cfm_bank`` partitions. This record holds the first build of the hand-off
views of both levels and what reading them back showed. The top is top run
28, routed at ``067e5b5``. It is not signed off, because it misses setup
(-90.9 ps at SS) and hold (-99.0 ps at FF) in its sign-off (top route
record 10). The bank is bank run 20, built at ``b49b0d3``, which gave
``SIGNOFF PASS``. The views were built and read back with the flow at
``65fd07c``, and no script was changed.

1. Sources and commands
=======================

The views were built from copies of the two runs' files, held in one folder
(``SRC`` below). Every source was named on the command line, so that make
could not take the default build folders as out of date and rebuild a
level. The sources are listed below.

==================================  ==========================================================
Variable                            Source
==================================  ==========================================================
``HANDOFF_TOP_ODB``                 Top run 28, ``6_final.odb``
``HANDOFF_TOP_GDS``                 Top run 28, ``6_final.gds`` with the banks merged
``HANDOFF_TOP_NETLIST``             Top run 28, ``6_final.v``
``HANDOFF_TOP_PARASITICS``          Top run 28, sign-off extraction ``SS``, ``TT``, ``FF``
``HANDOFF_BANK_RESULTS``            Bank run 20, ``cfm_bank.lef``, ``6_final.gds``, ``6_final.v``
``HANDOFF_BANK_VIEWS``              Bank run 20, ``cfm_bank_slow.lib`` and so on
``HANDOFF_BANK_PARASITICS``         Bank run 20, extraction ``SS``, ``TT``, ``FF``
``FLAT_TOP_NETLIST`` and the rest   Sign-off netlists of both levels and their SS and FF extraction
==================================  ==========================================================

The sign-off netlists are byte for byte the same as each level's
``6_final.v``. The commands were run one at a time from the checkout's root::

    V="HANDOFF_TOP_ODB=$SRC/top/6_final.odb HANDOFF_TOP_GDS=$SRC/top/6_final.gds \
       HANDOFF_TOP_NETLIST=$SRC/top/6_final.v HANDOFF_TOP_PARASITICS=$SRC/top_par \
       HANDOFF_BANK_RESULTS=$SRC/bank HANDOFF_BANK_VIEWS=$SRC/bank_views \
       HANDOFF_BANK_PARASITICS=$SRC/bank_par \
       FLAT_TOP_NETLIST=$SRC/flat/top_final.v FLAT_BANK_NETLIST=$SRC/flat/bank_final.v \
       FLAT_TOP_SPEF_SS=$SRC/top_par/SS.spef FLAT_TOP_SPEF_FF=$SRC/top_par/FF.spef \
       FLAT_BANK_SPEF_SS=$SRC/bank_par/SS.spef FLAT_BANK_SPEF_FF=$SRC/bank_par/FF.spef \
       HANDOFF_THREADS=2"
    make -n handoff $V
    nice make handoff $V
    nice make handoff-check $V

``make -n handoff`` listed only the hand-off steps: file copies, four
OpenROAD sessions of ``flow/top_views.tcl`` through the flow's ``run``
target and four OpenSTA sessions of the partition budget. The ``run``
target was also listed with ``-n`` on its own, and it only creates its work
folders before it starts OpenROAD. No flow stage and no synthesis would
have run.

Every step ended with exit status 0. The wall time of each step is given
below.

==========================================  ============  ===========
Step                                        Wall time     Exit status
==========================================  ============  ===========
``make -n handoff``                         1.6 s         0
``cfm_top.lef`` (``write_abstract_lef``)    22 s          0
``cfm_top_slow.lib``                        47 s          0
``cfm_top_typical.lib``                     50 s          0
``cfm_top_fast.lib``                        47 s          0
Copies of GDS, netlists, SPEF, SDC, bank    2 s           0
Budget, ``func`` at SS                      86 s          0
Budget, ``func`` at FF                      94 s          0
Budget, ``shift`` at SS                     77 s          0
Budget, ``shift`` at FF                     72 s          0
``make handoff``, whole                     8 min 17 s    0
``make handoff-check``                      55 s          0
==========================================  ============  ===========

2. Files written
================

The top's abstract and its three Liberty views were written in this run.
Every other view is a copy of the run's own file, and the bank's abstract
and Liberty views are those that its own flow wrote for the top. The files
of ``build/handoff/`` and their sizes are listed below.

====================================  ===============  ===============
View                                  ``cfm_top``      ``cfm_bank``
====================================  ===============  ===============
GDS                                   250,606,552 B    36,558,440 B
LEF                                   175,130 B        96,700 B
Liberty, slow                         878,563 B        427,783 B
Liberty, typical                      876,570 B        427,231 B
Liberty, fast                         875,540 B        427,075 B
Netlist                               9,489,670 B      2,793,288 B
SPEF, each of SS, TT and FF           167,738,511 B    32,071,279 B
``sdc/*_common.sdc``                  5,940 B          3,071 B
``sdc/*_func.sdc``                    497 B            464 B
``sdc/*_shift.sdc``                   513 B            465 B
``budget/*.txt``, four files          none             3,751 to 3,840 B
====================================  ===============  ===============

The three SPEF files of a level hold the same extraction, as the
Barathea-CFM integration notes, section 9, state. The Liberty views carry
the kit's corners (0.63 V and 100 C slow, 0.70 V and 25 C typical, 0.77 V
and 0 C fast).

3. Top read-back
================

``make handoff-check`` read every view once and ended with ``HANDOFF CHECK
PASS build/handoff``. All 12 views of each level were present and not
empty, each netlist held a complete module of its level and each SPEF had
a header for it.

3.1 Abstract and Liberty
------------------------

A fresh OpenROAD session read the technology LEF, the abstract and the
slow view, and compared their pins::

    LEF cfm_top.lef: macro cfm_top, 218.808 x 875.880 um, 1039 signal pins, 2 supply pins
    LEF cfm_top.lef: signal pins by edge: north 131, east 454, south 0, west 454
    LEF cfm_top.lef: signal pins by layer: M5 131, M4 908
    LEF cfm_top.lef: supply pins: VSS GROUND M9, VDD POWER M9
    LIB cfm_top_slow.lib in OpenROAD: cell cfm_top, 1039 pin bits, 0 LEF pins without Liberty, 0 Liberty pins without LEF

The east and west edges hold the 454 pins of two lanes each. OpenSTA then
read each corner's view in a session of its own and timed one input and one
output in a probe design::

    LIB cfm_top_slow.lib in OpenSTA: library cfm_top_slow, pins input 468, output 571, supply 2
    LIB cfm_top_slow.lib in OpenSTA: arcs min clock tree path 2, max clock tree path 2, setup 409, Reg Clk to Q 569, hold 406, combinational 10
    LIB cfm_top_slow.lib in OpenSTA: lane0_req_valid setup -294.4 ps, hold 415.2 ps; clk to lane0_rsp_valid 817.6 ps late, 814.9 ps early
    LIB cfm_top_typical.lib in OpenSTA: lane0_req_valid setup -225.3 ps, hold 322.5 ps; clk to lane0_rsp_valid 623.9 ps late, 623.9 ps early
    LIB cfm_top_fast.lib in OpenSTA: lane0_req_valid setup -180.2 ps, hold 275.3 ps; clk to lane0_rsp_valid 514.4 ps late, 513.6 ps early

The typical and fast views have the same pins and arc counts as the slow
one. The ten combinational arcs are those from ``aresetn`` and
``test_mode`` to the five AXI outputs that the reset forces low. The probe
figures count from the clock at the block's ``clk`` pin, with the tree
inside the view, so they are not the port budgets, which count from the
mean clock arrival at the registers.

3.2 Netlist, parasitics and constraints
---------------------------------------

OpenSTA timed the top from the hand-off folder alone, at SS in ``func``
mode, with the bank's slow view for each bank::

    NETLIST cfm_top.v: 56507 instances, cfm_top_SS.spef 76 drivers unannotated, cfm_top_func.sdc clocks clk aclk, setup WNS -90.9 ps, hold WNS -43.0 ps

The setup figure is that of run 28's sign-off. The 76 drivers without
parasitics were listed in a further OpenSTA session
(``report_parasitic_annotation -report_unannotated``). 60 of them are bits
73 to 87 of each lane's ``laneN_req_data``, and 16 are the banks'
``rsp_lane`` outputs. None of them has a load in the netlist, so none has
a wire to extract.

3.3 Merged layout
-----------------

KLayout read both layouts and both abstracts::

    GDS cfm_top.gds: top cell cfm_top, 231 cells, 218.808 x 875.880 um
    GDS cfm_top.gds: cells without layout (the kit's abstract only): fakeram_256x128, fakeram_256x64
    GDS bank 0 (row 0, east): lower left 145.404, 663.360 um, orientation R0
    GDS bank 1 (row 0, west): lower left 8.010, 663.360 um, orientation MY
    GDS bank 2 (row 1, east): lower left 145.404, 444.096 um, orientation R0
    GDS bank 3 (row 1, west): lower left 8.010, 444.096 um, orientation MY
    GDS bank 4 (row 2, east): lower left 145.404, 224.832 um, orientation R0
    GDS bank 5 (row 2, west): lower left 8.010, 224.832 um, orientation MY
    GDS bank 6 (row 3, east): lower left 145.404, 5.568 um, orientation R0
    GDS bank 7 (row 3, west): lower left 8.010, 5.568 um, orientation MY
    GDS PASS: 8 banks in 4 rows

The layout has ``cfm_top`` as its only top cell, and its size matches the
abstract. The merged ``cfm_bank`` has the size and child cells of the
bank's own GDS. From these places the spine is 72.0 um wide, the strips at
the east and west edges are 8.01 um and the channels between rows are
11.904 um.

4. Bank read-back
=================

The bank's views were read in the same way::

    LEF cfm_bank.lef: macro cfm_bank, 65.394 x 207.360 um, 615 signal pins, 2 supply pins
    LEF cfm_bank.lef: signal pins by edge: north 0, east 0, south 0, west 615
    LEF cfm_bank.lef: signal pins by layer: M6 307, M4 308
    LEF cfm_bank.lef: supply pins: VSS GROUND M6, VDD POWER M6
    LIB cfm_bank_slow.lib in OpenROAD: cell cfm_bank, 615 pin bits, 0 LEF pins without Liberty, 0 Liberty pins without LEF
    LIB cfm_bank_slow.lib in OpenSTA: library cfm_bank_slow, pins input 466, output 149, supply 2
    LIB cfm_bank_slow.lib in OpenSTA: arcs hold 465, setup 465, min clock tree path 1, max clock tree path 1, Reg Clk to Q 149
    LIB cfm_bank_slow.lib in OpenSTA: req0_valid setup -50.6 ps, hold 87.0 ps; clk to rsp_valid 291.7 ps late, 290.8 ps early
    LIB cfm_bank_typical.lib in OpenSTA: req0_valid setup -47.8 ps, hold 71.5 ps; clk to rsp_valid 211.6 ps late, 211.1 ps early
    LIB cfm_bank_fast.lib in OpenSTA: req0_valid setup -43.9 ps, hold 66.8 ps; clk to rsp_valid 165.4 ps late, 164.4 ps early
    NETLIST cfm_bank.v: 19041 instances, cfm_bank_SS.spef 0 drivers unannotated, cfm_bank_func.sdc clocks clk, setup WNS 13.2 ps, hold WNS 30.2 ps
    GDS cfm_bank.gds: top cell cfm_bank, 150 cells, 65.394 x 207.360 um

Every signal pin of the east copy sits on its west edge, which faces the
spine. The typical and fast views have the same pins and arcs as the slow
one, and none has a combinational arc.

5. Partition budget
===================

The budget was measured by flat timing across both levels on the sign-off
netlists and extractions, each mode at SS with slow cells and at FF with
fast cells. Each bank port leaves 533 ps to the top's side and 356 ps to
the bank's, counted from the mean clock arrival at that bank's registers.
In ``func`` mode that reference is 593.0 to 678.3 ps at SS and 375.5 to
428.2 ps at FF, latest at banks 6 and 7. Lines of ``func_SS.txt`` read::

    BUDGET func/slow u_bank_7 reference 678.3 ps, over 3927 of its 3927 register clock pins
    BUDGET func/slow Responses        output 1056 pins  bank owns 356.0 ps, top 533.0 ps, from the bank's reference
    BUDGET func/slow Responses        output setup bank margin +159.4 ps (u_bank_3/rsp_data[41]), top margin +32.5 ps (u_bank_7/rsp_valid), flat slack +239.4 ps (u_bank_7/rsp_valid)
    BUDGET func/slow Responses        output hold  bank margin +45.5 ps (u_bank_7/rsp_data[101]), top margin -100.3 ps (u_bank_7/rsp_data[54]), flat slack -54.5 ps (u_bank_7/rsp_data[62])
    RESULT MEASURED func/slow 6 groups by direction, 5 side margins below zero (Requests hold top, Responses hold top, Defect events hold top, Reset and test setup top, Reset and test setup top)

The worst margin left to each side in ``func`` mode is given below, in ps,
by port group over all eight banks.

================  ======  =====  ========  ========  ========  ========
Group             Dir.    Check  Top, SS   Bank, SS  Top, FF   Bank, FF
================  ======  =====  ========  ========  ========  ========
Requests          input   setup  +78.1     +109.6    +258.9    +213.4
Requests          input   hold   -32.4     +60.0     -32.6     +18.8
Indirect access   input   setup  +161.6    +99.4     +335.3    +205.8
Indirect access   input   hold   +16.1     +63.9     -11.2     +22.3
Responses         output  setup  +32.5     +159.4    +348.4    +255.9
Responses         output  hold   -100.3    +45.5     -124.8    +18.7
Defect events     output  setup  +278.8    +186.9    +374.9    +271.8
Defect events     output  hold   -30.2     +35.8     -16.3     +14.1
Reset and test    input   setup  -10.7     +62.6     +66.3     +178.0
Reset and test    input   hold   +12.8     +34.5     +3.9      +10.1
Reset and test    output  setup  -1.1      +129.7    +142.2    +254.5
Reset and test    output  hold   +50.0     +44.2     +37.8     +18.0
================  ======  =====  ========  ========  ========  ========

The same figures in ``shift`` mode are given below. This mode covers only
the 661 of each bank's 3,927 register clock pins that sit behind no clock
gate, as the Barathea-CFM integration notes, section 6, explain.

================  ======  =====  ========  ========  ========  ========
Group             Dir.    Check  Top, SS   Bank, SS  Top, FF   Bank, FF
================  ======  =====  ========  ========  ========  ========
Requests          input   setup  +139.1    +119.3    +295.3    +220.7
Requests          input   hold   -18.9     +56.8     -28.2     +14.9
Indirect access   input   setup  +201.4    +155.1    +351.0    +243.6
Indirect access   input   hold   +24.4     +55.7     -7.0      +18.1
Responses         output  setup  +40.7     +156.3    +352.6    +255.2
Responses         output  hold   +4.2      +55.6     -50.9     +23.4
Defect events     output  setup  +287.0    +178.6    +379.2    +270.5
Defect events     output  hold   +10.4     +44.1     -12.8     +18.4
Reset and test    input   setup  -9.1      +106.1    +64.1     +206.6
Reset and test    input   hold   +17.3     +34.8     +7.2      +5.9
Reset and test    output  setup  +119.5    +129.6    +236.1    +252.1
Reset and test    output  hold   +105.0    +73.0     +56.1     +31.7
================  ======  =====  ========  ========  ========  ========

The bank keeps a positive margin on every group, in both modes and at both
corners, so every miss lies on the top's side. The largest is the hold of
bank 7's responses (-100.3 ps at SS and -124.8 ps at FF in ``func``), at
the crossbar's bank 7 registers where run 28 misses hold. The flat slack
is below zero there too (-54.5 ps at SS and -103.1 ps at FF), and also on
the request hold of ``u_bank_6/req3_valid`` at FF (-5.3 ps in both modes)
and on the response hold of ``u_bank_7/rsp_cfg`` at FF in ``shift``
(-13.9 ps). The result line of ``func`` at SS names ``Reset and test setup
top`` twice, once for the inputs (``u_bank_0/scan_in[0]``, -10.7 ps) and
once for the outputs (``u_bank_3/scan_out[0]``, -1.1 ps), because the list
of misses gives each group's label without its direction.

6. Macro timing
===============

The kit gives the SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``)
a typical Liberty view only. The top's views were written, and the
netlists and the budget were timed, with that view loaded at every corner
and the 10% derate of the constraints. The bank's flow wrote its own views
in the same way. These results therefore rest on it, and any delay of a
path through a macro in them is an estimate:

* the top's three Liberty views, which hold the four MA table macros;
* the bank's three Liberty views, which hold its counter and session macros;
* the four partition budget tables;
* the setup and hold figures of the netlist read-back of both levels.

Both GDS files hold the macros as empty cells, because the kit has no
layout of them.

7. Failures and what was not checked
====================================

Nothing failed. The following was not checked by this run:

* The timing views were not compared with flat timing, so how closely
  their arcs follow the routed design is not measured.
* The SDC files were read back in ``func`` mode at SS alone. The
  ``shift`` files of the hand-off folder were not read, and the budget
  sessions read the checkout's constraints, of which they are copies.
* Only the SS extraction of each level was read in full. The TT and FF
  files were checked for their header alone, and they are the same bytes.
* The merged GDS was checked for its cells, size and bank places, with no
  DRC, LVS or layer check. The abstracts' pins were not compared with the
  layouts' pin shapes.
* The 76 top drivers without parasitics are printed by the read-back and
  do not fail it. They were examined in section 3.2 by a separate session.
* The bank's abstract and Liberty views were not rebuilt. They are bank
  run 20's own.
* The latency record of every bank is not one of these views and was not
  measured again.
