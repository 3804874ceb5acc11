==============================
Barathea-CFM design review
==============================

The architecture was reviewed against the Barathea-CFM requirements before
design work began, by working concrete cases through the plan. The table
below keeps every fault that was shown with a failing case, its severity, the
fix that the design carries, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=...``) and are listed in
``design.json``. Flow runs are recorded in ``runs/``.

1. Findings
===========

The findings are listed below under their review numbers.

=====  ========  =====================================================  =====================================================  =====================================
No.    Severity  Failing case                                           Fix                                                    Covered by
=====  ========  =====================================================  =====================================================  =====================================
DR-1   high      A lane front that stalls at E2 loses a descriptor:     MA entry always captured at E2, elastic buffer of      ``test=hot_bank``, ``test=stalls``
                 the next row exists only on the macro output, and      eight entries ahead of the scheduler, ``ready`` a
                 ``ready`` cannot follow the scheduler in one cycle     register from the free count
DR-2   high      Identical MA copies reach 1,024 of 4,096 endpoints     Each lane has its own MA table, the indirect address   ``test=endpoints``
                                                                        names the lane, an MA write drains only that lane
DR-3   high      The kit's macro model ORs writes and holds no read     Own macro model with replacing writes and read data    ``test=indirect``, ``test=hits``
                 data after an idle cycle                               valid only after a read; read data always captured
DR-4   high      Memories are undefined after reset, so the sweeper     Clear walk of all 36 macros, lanes and sweeper wait,   Four-state run, gate simulation
                 raises a false defect and an unwritten MA row points   interval code 0 disables, thresholds reset             (``signoff`` gatesim)
                 at a random endpoint
DR-5   medium    In-order responses leave about 2.1 descriptors per     Tagged responses, a map per lane, in-order per lane    ``test=workload``, model
                 cycle against 2.0                                      and endpoint
DR-6   medium    The descriptor does not say which way the frame        Direction bit, used with the up/down bit and opcode    ``test=direction``
                 travels
DR-7   medium    A descriptor with no endpoint has no response path     Lane-only slot and a spine delay line as a ninth       ``test=review``
                                                                        crossbar source
DR-8   medium    The sweeper adds a cycle at 3 of 128 arrival phases    Budget 11 of 13, all 128 phases tested in every bank   ``test=latency``
DR-9   medium    A reset of one domain alone strands or misdirects an   Reset state passed between domains, SLVERR, sequence   ``test=resets``
                 indirect access                                        number, minimum ``aresetn`` length
DR-10  medium    ``ready`` stays high for several edges after           Ready outputs forced low by the asynchronous reset     ``test=resets``, four-state run
                 ``rst_n`` falls
DR-11  medium    A synchronous reset does not pass a closed clock       Every clock gate's enable includes the reset           ``test=resets``, gate simulation
                 gate, so a queued request survives reset
DR-12  medium    Slot arithmetic fails at the window's edge             Bank maps of 18 cycles, 5-bit slots modulo 32, late    ``test=review``
                                                                        head flag
DR-13  medium    Channels and lane port paths are too narrow and too    Lane channels 12 um, MA macros clear of the mouths,    Top global route per channel,
                 long                                                   lane registers split by channel                        top port slack
DR-14  low       Unit and latency tables disagree on stage counts       One spine stage each way at each row                   ``test=latency``
DR-15  high      The asynchronous reset edge reaches synchronously      Two plain registers after the synchronizer before any  ``test=resets`` (reset at each clk
                 reset registers, so an indirect write can go to the    synchronous use; the asynchronous output only forces   phase of a transfer)
                 wrong entry                                            ready low
DR-16  medium    A second loss-of-continuity defect in one bank is      Acknowledge bit per session; the sweeper resends the   ``test=indirect``, model self-test
                 never reported after the first is handled              event of every unacknowledged defect at each visit
DR-17  medium    Lane wires cannot reach the neighbouring channels      Strip of 8 um outside the banks on both long edges     Top floorplan and global route
                 over the banks, since M7 is the only free layer        for the lanes' vertical runs, port paths timed over
                 there                                                  that length
=====  ========  =====================================================  =====================================================  =====================================

2. Cases that held
==================

Forwarding was worked for every spacing of lane, sweeper and indirect
operations on one entry, including a sweeper slot between two hits, and no
other spacing needs it. A hot bank settles at 63 of every 128 cycles. The
crossbar never meets two responses for one lane.
