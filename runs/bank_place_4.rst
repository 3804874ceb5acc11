==================================================
Bank runs 19 and 20: the bank shaped for a 1:4 top
==================================================

The top's outline must be a 1:4 north-south strip (Barathea-CFM
requirements, Floorplan), and the locked limits hold its aspect between
3.96 and 4.04, its die under 196,000 um2 and the bank's die under
14,000 um2. With the spine, strips, channels and end margins unchanged, the
aspect is set by the bank's shape (specification, sections 4.2 and 8.1).
Both runs used six threads, as the flow pins them.

1. Outline
==========

The outline script now takes the core's height from ``CFM_ROW_GROUPS``
(groups of eight rows) and its width from the area at 52%, rounded up to a
whole site. A first run at 95 groups with 2.16 um margins on every side
printed::

    Outline: core 62.586 x 205.200 um, die 0.000 0.000 66.906 209.520

which is 14,018 um2, over the bank's limit, and was stopped at its
floorplan. The north and south margins stay at 2.16 um for the macros' M4
pins (bank run 12), and the east and west margins are now 1.08 um. At 94
groups, bank run 19 printed::

    Outline: core at 0.52                 12839.0 um2
    Outline: core 63.234 x 203.040 um, die 0.000 0.000 65.394 207.360

The die is 13,560 um2 and the top built from it 218.808 x 875.88 um
(1:4.003, 191,650 um2). The own check reads 52.03% before the clock tree
(52.0% +/- 0.60) and the plan check passes every item. The 615 signal pins
now take 46.32 to 161.04 um of the west edge, at a slot pitch of 0.177 um.

2. Bank run 19
==============

Synthesis to GDS and views took 19 min 44 s, with no router violation
after the detailed route. Sign-off ended::

    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.008962 ns (at least 0), scan_in[0] to u_queue_1/g_entry[3].entry_q[12]$_DFF_P_/SI
            fail hold/func/FF: -0.000382 ns (at least 0), req2_valid to req_valid_q[2]$_DFF_P_/D
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  record       16 of 18 items passed
            fail die_area_um2: 13560, recorded as 13923 (within 278)
            fail wire_length_um: 1.5228e+05, recorded as 1.4066e+05 (within 2.81e+03)
    SIGNOFF FAIL cfm_bank (not signed off): 26 passed; failed: slack, electrical, record

The flow's port buffering leaves the scan inputs out, since they come
from the scan insertion. Chain 0 starts at the westmost flop of the
northern band, and on the taller bank that flop stands at (22.0, 191.7) um,
about 110 um from ``scan_in[0]`` at y 103.5 um. On the earlier outline the
hold repair had put a buffer on every scan input, which hid the missing
port buffer; here it put none on ``scan_in[0]``, and its hold read 9.0 ps
short at SS. ``req2_valid`` missed by 0.4 ps at FF after extraction, with
10 ps of margin in the flow.

3. Bank run 20
==============

The scan stitch now puts a BUFx2 at each scan input's pin, ahead of the
chain. A first run of 15 ps of hold margin after the tree stopped in the
repair::

    [INFO RSZ-0032] Inserted 3356 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The margin stays at 10 ps after the tree (2,520 hold buffers) and is 15 ps
at global routing only, set in a hook ahead of the flow's repair there,
which then inserted 1,614 hold buffers (72 in run 19). The detailed route
ended with no violation. Sign-off passed every check of the design:

==========================  ==========  ==========  ==========
Figure                      Run 18      Run 19      Run 20
==========================  ==========  ==========  ==========
Die (um)                    74.952 x    65.394 x    65.394 x
                            185.76      207.36      207.36
Die area (um2)              13,923      13,560      13,560
Setup slack, SS (ps)        +18.9       +16.7       +13.2
Hold slack, worst (ps)      +6.3        -9.0        +11.3
Cell area (um2)             2,704.5     2,721.6     2,841.2
Wire length (um)            140,664     152,284     155,197
Static drop                 0.56%       0.76%       0.63%
Power (mW)                  23.31       23.47       23.50
Verdict                     PASS        FAIL        PASS
==========================  ==========  ==========  ==========

Its first sign-off failed on ``record`` alone, since the die, the cell area
and the wire length moved with the outline by more than 2%::

    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 2841.2, recorded as 2704.5 (within 54.1)
            fail die_area_um2: 13560, recorded as 13923 (within 278)
            fail wire_length_um: 1.552e+05, recorded as 1.4066e+05 (within 2.81e+03)
    SIGNOFF FAIL cfm_bank (not signed off): 27 passed; failed: record

The same sign-off run again with ``--record`` wrote run 20's figures into
``runs/signoff.csv`` and ended::

    SIGNOFF PASS cfm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` reads N/A in the clone, outside the work folder, where no locked
limits are found; in the work folder it passes (bank run 19).

Run 20 was built in a clone of the repository at ``b49b0d3`` with a
build folder of its own, beside the top's run 26, which reads run 19's
views (top route record 9). Its setup margin (+13.2 ps) is under run 18's
(+18.9 ps), and its hold margin (+11.3 ps) over run 18's (+6.3 ps).
