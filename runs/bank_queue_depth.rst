=============================
Bank run 5: queue depth trial
=============================

``QUEUE_DEPTH`` sets the depth of the bank's four request queues and is the
parameter that moves the bank's size most. Each depth from 2 to 8 was
synthesized once with the bank's own flow (``make bank-synth``), from a copy
of ``cfm_pkg`` under ``build/`` that changed only that value. The package
was then set to 8 (run 7).

1. Result
=========

The cell counts below include the four macros.

=====  =======  ===================
Depth  Cells    Standard cell area
=====  =======  ===================
2      7,704    1,058 um2
3      8,741    1,231 um2
4      9,792    1,379 um2
5      10,817   1,541 um2
6      11,849   1,697 um2
7      12,897   1,859 um2
8      14,240   2,060 um2
=====  =======  ===================

Each entry adds about 1,050 cells (four queues of 77 bits, with their
muxes). At the planned depth of 4 the bank has 9,792 cells, 41% of the
24,000 that the requirements estimate. Depth 8, the largest accepted,
comes nearest at 14,240 cells. A bank of 24,000 cells would need a depth of
about 17, outside the accepted range.

2. Not checked
==============

Only synthesis was run. The outline, placement and timing at other depths
were not.
