==============================
Barathea-CFM design review
==============================

The architecture was reviewed against the Barathea-CFM requirements before
design work began, by working concrete cases through the plan. The table
below keeps every fault that was shown with a failing case, its severity, the
fix that the design carries, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=...``) and are listed in
``design.json``. Flow runs are recorded in ``runs/``. DR-15 to DR-17 came
from a later reading of the plan, DR-18 and DR-19 from the reference
model after design work had begun, DR-20 from the top's first global
route, DR-21 to DR-26 from a review of the 1:4 outline (specification,
sections 4.2 and 8), made on the requirements and that floorplan alone
before the first top run on it, DR-27 from top runs 28 to 30, DR-28
to DR-31 from checks of the RTL, the constraints and the flat timing
sessions against the interface and the requirements after top run 31,
DR-32 from the crossing check of top run 35 at sign-off, and DR-33 from a
spacing measure of the then finished top's GDS outside sign-off.

1. Findings
===========

The findings are listed below under their review numbers.

======  =========  ============================================  ============================================  ==================================
No.     Severity   Failing case                                  Fix                                           Covered by
======  =========  ============================================  ============================================  ==================================
DR-1    high       A lane front that stalls at E2 loses a        MA entry always captured at E2, elastic       ``test=hot_bank`` (long stalls,
                   descriptor: the next row exists only on the   buffer of eight entries ahead of the          every tag answered once)
                   macro output, and ready cannot follow the     scheduler, ready a register from the free
                   scheduler in one cycle                        count
DR-2    high       Identical MA copies reach 1,024 of 4,096      Each lane has its own MA table, the indirect  ``test=endpoints``
                   endpoints                                     address names the lane, an MA write drains
                                                                 only that lane
DR-3    high       The kit's macro model ORs writes and holds    Own macro model with replacing writes and     ``test=review``, ``test=hits``
                   no read data after an idle cycle              read data valid only after a read; read data
                                                                 always captured
DR-4    high       Memories are undefined after reset, so the    Clear walk of all 36 macros, lanes and        Four-state run (fourstate run 1);
                   sweeper raises a false defect and an          sweeper wait, interval code 0 disables,       ``signoff`` gate simulation from
                   unwritten MA row points at a random endpoint  thresholds reset                              random and all-ones starts on the
                                                                                                               bank's netlists (bank run 15) and
                                                                                                               the top's synthesized netlist (top
                                                                                                               sign-off 1) and top run 19's final
                                                                                                               netlist (top route record 3)
DR-5    medium     In-order responses leave about 2.1            Tagged responses, a map per lane, in order    ``test=workload``, model self-test
                   descriptors per cycle against 2.0             per lane and endpoint
DR-6    medium     The descriptor does not say which way the     Direction bit, used with the up/down bit and  ``test=review``
                   frame travels                                 the opcode
DR-7    medium     A descriptor with no endpoint has no          Lane-only slot and answer entries in the      ``test=review``
                   response path                                 crossbar as a ninth source
DR-8    medium     The sweeper adds a cycle at 3 of 128 arrival  Budget 12 of 13, all 128 phases tested in     ``test=latency``
                   phases                                        every bank
DR-9    medium     A reset of one domain alone strands or        Reset state passed between domains, SLVERR,   ``test=resets``, ``test=handover``
                   misdirects an indirect access                 sequence number, minimum aresetn length
DR-10   medium     ready stays high for several edges after      Ready outputs forced low by the asynchronous  ``test=resets`` on RTL and in the
                   rst_n falls                                   reset                                         gate simulations of DR-4,
                                                                                                               four-state run
DR-11   medium     A synchronous reset does not pass a closed    Every clock gate's enable includes the        ``test=resets`` (full queues) on
                   clock gate, so a queued request survives      reset; synthesis gates no register whose      RTL and in the gate simulations
                   reset                                         reset has priority                            of DR-4, ``test=bank`` (reset in
                                                                                                               traffic) on RTL, four-state run
DR-12   medium     Slot arithmetic fails at the window's edge    Bank maps of 18 cycles, 5-bit slots modulo    ``test=review``, ``test=bank``
                                                                 32, late head flag                            (every passed slot at the bank)
DR-13   medium     Channels and lane port paths are too narrow   Lane channels 12 um, MA macros clear of the   Top run 7 (global route by
                   and too long                                  mouths, lane registers split by channel       channel: channels 0 and 2 clear,
                                                                                                               channel 1 833 tracks over after
                                                                                                               the tree); lane port slack -101.7
                                                                                                               ps placed, -119.0 ps after the
                                                                                                               tree (top sign-off 1); on release
                                                                                                               runs 2 and 3 routed, no overflow
                                                                                                               after the global route's
                                                                                                               iterations, so none in any
                                                                                                               channel, and at sign-off lane
                                                                                                               outputs -18.4 ps (setup,
                                                                                                               lane1_rsp_data[104]) and lane
                                                                                                               inputs -12.9 ps (hold at SS,
                                                                                                               lane0_req_data[66]) (top route
                                                                                                               records 7 and 8); open
DR-14   low        Unit and latency tables disagree on stage     One spine stage each way at each row          ``test=latency``
                   counts
DR-15   high       The asynchronous reset edge reaches           Two plain registers after the synchronizer    ``test=handover`` (each reset at
                   synchronously reset registers, so an          before any synchronous use; the asynchronous  each clk cycle of a transfer)
                   indirect write can go to the wrong entry      output only forces ready low
DR-16   medium     A second loss-of-continuity defect in one     Acknowledge bit per session; the sweeper      ``test=indirect``, model self-test
                   bank is never reported after the first is     resends the event of every unacknowledged
                   handled                                       defect at each visit. An acknowledge sets
                                                                 the bit only if it names every defect set
                                                                 at its slot
DR-17   medium     Lane wires cannot reach the neighbouring      Strip of 8 um outside the banks on both long  Top run 7 (global route: both
                   channels over the banks, since M7 is the      edges for the lanes' vertical runs, port      strips clear); port paths open
                   only free layer there                         paths timed over that length                  with DR-13
DR-18   medium     The first classification rule made a down     Receive side is dir XNOR up                   All bench runs, model self-test
                   MEP count a frame from the wire as
                   transmitted
DR-19   medium     A lane-only descriptor naming a MEP could     Lane-only slot after every slot its lane      Model cycle model, bench order
                   overtake an earlier bank answer of the same   holds at that bank; crossbar answer entries   check
                   endpoint                                      named by the select
DR-20   high       The spine's middle band cannot be routed:     Spine 72 um wide, lane outputs at the middle  Top runs 15 to 19 (first global
                   the MA macros block M1 to M4 over 33 of its   channel, row registers level with the bank    route 418,946 tracks over at
                   48 um, and about 2,125 nets cross it against  pins, bank request pins interleaved, port     48 um, 29,820 on run 19's
                   about 2,150 vertical tracks on M3, M5 and M7  buffers at the channel ends, no logic in the  placement, 15,265 with a sixth
                                                                 strips, placement density 0.40                of the vertical layers held);
                                                                                                               run 19's tree routed globally
                                                                                                               with none over after 20 extra
                                                                                                               iterations; its detailed route
                                                                                                               left 363 violations, all at the
                                                                                                               AXI slave and none in the band
                                                                                                               (top route record 3). Top run 21
                                                                                                               cleared 18,664 tracks over in the
                                                                                                               band of the southern MA macros,
                                                                                                               where the crossbar settles, by
                                                                                                               detours that cost 1.9 ns of setup
                                                                                                               (top route record 4). Top run 24,
                                                                                                               routed resistance-aware and with
                                                                                                               no rows between the southern
                                                                                                               macros, clears its overflow after
                                                                                                               28 extra iterations at -28.2 ps
                                                                                                               (top route record 5); its detailed
                                                                                                               route is open
DR-21   medium     Lane pins and channels: the pin section sent  One assignment stated in sections 8.4 and     Top run 26 (global route on the
                   each third of the pin span to channels 0, 1   8.5: northern lanes' inputs by channel 0,     1:4 outline with no overflow after
                   and 2 (151 wires a channel half), the guides  southern lanes' by channel 2, every output    13 extra iterations)
                   send the northern lane's inputs to channel    by channel 1; the strip keeps M5 and M7
                   0, the southern one's to channel 2 and every
                   output to channel 1 (97, 260, 97), and the
                   strip then carries up to 226 wires on about
                   265 tracks (85%)
DR-22   medium     The row pin guides of rows 1 and 2 lie under  The guide strip of each pin in front of a     Top run 26 (placement: 548 and 593
                   the MA macros: the 3 um gap to the bank       macro, and the row's fan-out strip over that  registers of rows 1 and 2 moved
                   holds no row, and the macro covers 77.7 of    span, start past the macro's far edge         into 4 boxes each)
                   the 114.8 um pin span of banks 2 to 5, so     (top_guides.tcl)
                   those registers cannot stand level with
                   their pins
DR-23   medium     The clk-to-aclk paths between the spine's     Indirect result launched into aclk registers  Top run 26 (the indirect path no
                   middle and the north end run up to 474 um in  beside the AXI4-Lite slave, so that the long  longer binds; defect paths -12.3
                   one ``clk`` period, into the AXI4-Lite        run has no logic (section 3.6), aclk's tree   ps and AXI input hold -85.9 ps in
                   slave's clock-gate enable, and the clk tree   delayed to clk's mean arrival                 flat timing); top run 27 with the
                   reaches sinks about 870 um from its pin       (top_post_cts.tcl); defect events registered  defect stage (open);
                                                                 on clk first and the defect unit in the       ``test=indirect``
                                                                 north guide
DR-24   low        Section 5.3 gave the fan-out and return       Section 5.3 gives about 420 and 500 um        --
                   stages as about 300 um; on the 1:4 outline
                   they run 422 um (fan-out) and 502 um
                   (return) from door to door
DR-25   low        Section 8.4 counted about 770 horizontal      About 720 tracks with the straps, 749 on      --
                   tracks in a 12 um channel from the LEF's M2   the M2 track grid without them
                   pitch; the kit's M2 track grid gives 749,
                   about 720 after the straps
DR-26   low        Arithmetic of sections 4.2 and 8.1: bank run  Core aspect stated as 2.57, the 95-group      --
                   17's die aspect is 2.48 (2.57 is its          case named, die area 191,650 um2
                   core's), the 14,018 um2 die is that of a
                   core 95 groups high, and the top's die is
                   191,650 um2
DR-27   medium     The southern lanes' request pins stand 150    Southern lanes' inputs by channel 1, like     Top run 31 (global route: no lane
                   to 210 um from channel 2, the strip has no    their req_valid; lane pin nets kept as one    port among the 27 setup misses,
                   rows, and the repairs' buffers on those       wire from the tree on (sections 8.4 and       no overflow after 12 extra
                   strip wires were legalized into the spine:    8.5)                                          iterations)
                   lane1_req_data[62] took 466 ps from port to
                   register and missed by 90.9 ps (top run 28);
                   hold buffers on pin nets crossed the banks
                   (top run 30, 339 tiles over)
DR-28   high       An acknowledge set ack whatever defects were  The acknowledge names the defects shown       ``test=indirect`` (acknowledge
                   set at its slot: error_ccm or rdi rising      (IND_DATA0 [14:12], DEFECT_FIRST's layout)    flow at its end), ``test=bank``,
                   after the event, or a repeat behind a set     and sets ack only if it covers every set      model self-test
                   pending bit, was covered unreported           defect (interface, sections 6 and 7)
DR-29   medium     A write to IRQ_PENDING cleared its bits       The clear takes the byte 0 strobe, as the     ``test=review`` (strobes checked
                   whatever the byte 0 strobe held               interface states (section 7)                  at its start)
DR-30   medium     The bounds from rst_n and aresetn ended at    Clear arcs traced in the top's constraints,   ``cfm_top:slack`` on the routed
                   the clear pins, so nothing timed the path     so the lane ready and AXI ready and valid     top (integration notes, section 5)
                   on to laneN_req_ready and the AXI ready       outputs get the period less their output
                   outputs (1.15 ns from rst_n on the first top  budget
                   placement)
DR-31   medium     Flat timing in shift mode gave no check to a  The shift-mode sessions release test_mode at  ``make own-flat-timing-test``
                   register behind a clock gate whose test       the gates' test enables, and fail on any      (CI)
                   enable is held at 1, and still passed         endpoint without a timed check
DR-32   medium     The lane ready gate (ready register AND the   The gate drives the ready output alone; the   ``cfm_top:crossings`` on the
                   rst_n pin) also fed the lane front's accept   accept logic and data enables read the        routed top (failed on top run 35)
                   logic, so the pin reached 29 clock-gate       register (specification, sections 2.2 and
                   enables, lookup_ce and ready_q with no        3.2)
                   synchronizer (top run 35)
DR-33   high       Sign-off's DRC passed layouts that break the  Both levels route with vias kept within the   ``make own-metal-space-test``
                   kit's M1 to M3 spacing by edge width: its     M1 pins; sign-off runs the project's deck     (CI); sign-off's ``drc``
                   deck drops every marker that touches an edge  (scripts/metal_space.drc) on the whole GDS    (own/metal_space) on each level
                   of another width class and reads sampled      of each level; the top's detailed route       (metal spacing records 1 and 2,
                   windows. The top's route left an M3 gap       keeps signals 25 nm from the supply via       top route record 15)
                   under 18 nm at a VDD via stack and 8,170      pads' short edges, and the north guide
                   pads 21 nm from a signal; the bank's V1 pads  spreads its cells over its box instead of
                   stood out of the cells' pins (5,053 M1 tip    its southern edge
                   gaps on bank run 23)
======  =========  ============================================  ============================================  ==================================

2. Cases that held
==================

Forwarding was worked for every spacing of lane, sweeper and indirect
operations on one entry, including a sweeper slot between two hits, and no
other spacing needs it. A hot bank settles at 63 of every 128 cycles. The
crossbar never meets two responses for one lane.
