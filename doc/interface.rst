=====================================
Barathea-CFM interface
=====================================

Barathea-CFM takes descriptors on four lanes, looks up each one's
maintenance association, updates the endpoint's counters and session state,
and returns one response per descriptor on the lane that sent it. This page
gives every port, field and register of the top level ``cfm_top`` and of the
bank partition ``cfm_bank``, and the outcome wherever two requests meet on one
endpoint, row or slot. Bit positions are numbered from 0 at the least
significant bit.

1. Top-level ports
==================

The top-level ports are listed below by interface. All lane and control
ports are synchronous to the clock given in the table.

=======================  =====  =====  ======  ==========================================
Port                     Dir    Width  Clock   Function
=======================  =====  =====  ======  ==========================================
``clk``                  in     1      --      Core clock, 1.125 GHz
``aclk``                 in     1      --      AXI4-Lite clock, ``clk`` divided by 2
``rst_n``                in     1      async   Core reset, active low
``aresetn``              in     1      async   AXI4-Lite reset, active low
``laneN_req_valid``      in     1      clk     Descriptor valid, lane N = 0 to 3
``laneN_req_ready``      out    1      clk     Descriptor accepted at this edge
``laneN_req_data``       in     96     clk     Descriptor (section 2)
``laneN_rsp_valid``      out    1      clk     Response valid, no back-pressure
``laneN_rsp_data``       out    128    clk     Response (section 3)
``s_axi_awaddr``         in     12     aclk    Write address
``s_axi_awvalid``        in     1      aclk
``s_axi_awready``        out    1      aclk
``s_axi_wdata``          in     32     aclk    Write data
``s_axi_wstrb``          in     4      aclk    Byte strobes
``s_axi_wvalid``         in     1      aclk
``s_axi_wready``         out    1      aclk
``s_axi_bresp``          out    2      aclk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``         out    1      aclk
``s_axi_bready``         in     1      aclk
``s_axi_araddr``         in     12     aclk    Read address
``s_axi_arvalid``        in     1      aclk
``s_axi_arready``        out    1      aclk
``s_axi_rdata``          out    32     aclk    Read data
``s_axi_rresp``          out    2      aclk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``         out    1      aclk
``s_axi_rready``         in     1      aclk
``irq``                  out    1      aclk    Defect interrupt, active high, level
``scan_en``              in     1      --      Scan shift enable
``test_mode``            in     1      --      Test mode, reset and clock-gate bypass
``scan_in``              in     9      clk     Scan chain inputs
``scan_out``             out    9      clk     Scan chain outputs
=======================  =====  =====  ======  ==========================================

A descriptor is transferred at a rising edge of ``clk`` at which
``laneN_req_valid`` and ``laneN_req_ready`` are both 1. ``laneN_req_ready``
is a register output and does not depend on ``laneN_req_valid``. A response
is valid for exactly the one cycle in which ``laneN_rsp_valid`` is 1, and the
neighbor always takes it. ``laneN_rsp_data`` holds the last response while
``laneN_rsp_valid`` is 0, except at a core reset, where it can change once
with ``laneN_rsp_valid`` at 0 (specification, section 2.3). ``aclk`` rises
at every second rising edge of ``clk``. Both clocks run while either reset
is asserted. In functional mode ``scan_en`` and ``test_mode`` are 0.

2. Descriptor
=============

A descriptor has the fields below.

==========  ======  =============================================================
Bits        Field   Meaning
==========  ======  =============================================================
[9:0]       handle  MA handle: row [9:2] and entry [1:0] of the lane's MA table
[11:10]     class   Ethertype class: 0 data frame, 1 CFM frame, 2 and 3 other
[14:12]     level   MD level of a CFM frame
[22:15]     opcode  CFM opcode (CCM 1, LBR 2, LBM 3, LTR 4, LTM 5, LMR 42, LMM 43)
[23]        dir     0 received on the port from the wire, 1 sent out of the port
[55:24]     seq     Frame sequence number (CCM)
[87:56]     lm      Loss-measurement field; for a CCM: remote MEP ID [12:0],
                    interval code [15:13], RDI [16]; bits [31:17] are not read
[95:88]     tag     Returned unchanged in the response
==========  ======  =============================================================

3. Response
===========

A response has the fields below. Counter values are those after the
descriptor's own update. The sequence field carries the expected receive
sequence on the MEP's receive side and the transmit sequence on its transmit
side, both as they were before the update.

==========  ======  =============================================================
Bits        Field   Meaning
==========  ======  =============================================================
[7:0]       tag     The descriptor's tag
[9:8]       action  0 forward, 1 intercept, 2 drop, 3 copy to CPU
[41:10]     txfcl   TxFCl of the endpoint
[73:42]     rxfcl   RxFCl of the endpoint
[105:74]    seq     Expected receive or transmit sequence, before the update
[117:106]   mep     MEP index (0 when the entry names no MEP)
[127:118]   flags   See below
==========  ======  =============================================================

The flag bits are listed below, numbered from bit 118.

====  =============  ==============================================================
Bit   Flag           Set when
====  =============  ==============================================================
0     seq_error      A received CCM's sequence differed from the expected one
1     error_ccm      The session's error-CCM defect is set after the update
2     loc            The session's loss-of-continuity defect is set
3     rdi            The session's remote defect indication is set
4     level          A CFM frame below the MEP's level was dropped
5     no_mep         The MA entry names no MEP
6     mip_hit        A MIP at the frame's level copied an LBM or LTM to the CPU
7     invalid        The MA entry names neither a MEP nor a MIP
8     bank_error     The bank has missed a reserved slot since reset (never in
                     normal operation)
9     mep_rx         The descriptor was on the MEP's receive side
====  =============  ==============================================================

Fields that an outcome does not use (counters and sequence of a descriptor
with no MEP) are 0.

4. MA table entry
=================

Each lane has its own MA table of 1,024 entries. An entry has the fields
below. Bits [31:25] are stored and ignored.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
[0]        mep_valid   The entry names a MEP
[12:1]     mep         MEP index: bank [11:9], macro pair [8], address [7:0]
[15:13]    mep_level   MD level of the MEP
[16]       up          1 up MEP, 0 down MEP
[24:17]    mip_mask    One bit per MD level at which a MIP is present
=========  ==========  ===========================================================

5. Classification
=================

The classifier decides the operation and the action from the descriptor and
the MA entry. A descriptor is on the MEP's receive side when ``dir`` equals
``up`` (``mep_rx = dir XNOR up``), so a down MEP receives frames from the wire
and an up MEP receives frames sent towards the wire. The first matching row of the table below applies. A lane-only
outcome uses no bank, and its counter fields are 0.

==  =================================================  ============  =================  ======================
#   Condition                                          Operation     Action             Flags
==  =================================================  ============  =================  ======================
1   class 2 or 3                                       lane-only     forward            no_mep unless a MEP,
                                                                                        invalid if mip_mask
                                                                                        is 0 too
2   no MEP, CFM, mip_mask[level], opcode LBM or LTM    lane-only     copy CPU           no_mep, mip_hit
3   no MEP, any other descriptor                       lane-only     forward            no_mep, invalid if
                                                                                        mip_mask is 0
4   MEP, data frame, or CFM above mep_level            data rx/tx    forward            mep_rx
5   MEP, CFM below mep_level                           lane-only     drop               level, mep_rx
6   MEP, CFM at mep_level, CCM                         CCM rx/tx     rx intercept,      seq_error, mep_rx (rx)
                                                                     tx forward
7   MEP, CFM at mep_level, LMM or LMR                  LM read       rx intercept,      mep_rx
                                                                     tx forward
8   MEP, CFM at mep_level, any other opcode            lane-only     rx copy CPU,       mep_rx
                                                                     tx forward
==  =================================================  ============  =================  ======================

In row 1 the descriptor reports its MEP index and mep_rx if the entry names a
MEP, and no_mep otherwise. Rows 4, 6 and 7 report the session flags loc,
error_ccm and rdi after the update. Lane-only outcomes read no session, so
their loc, error_ccm and rdi flags are 0.

6. Endpoint state
=================

Each endpoint has a counter entry of 128 bits and a session entry of 64 bits
in its bank. A bank also holds an eight-entry threshold table.

Counter entry:

===========  ===========  =====================================================
Bits         Field        Updated by
===========  ===========  =====================================================
[31:0]       txfcl        Data frame on the transmit side: +1
[63:32]      rxfcl        Data frame on the receive side: +1
[95:64]      tx_seq       CCM on the transmit side: +1
[127:96]     rx_seq       CCM on the receive side: the frame's seq + 1
===========  ===========  =====================================================

Session entry:

===========  ===========  =====================================================
Bits         Field        Meaning
===========  ===========  =====================================================
[12:0]       rmep         Expected remote MEP ID
[15:13]      interval     CCM interval code; 0 disables the session
[43:16]      timer        Sweeps since the last valid CCM, saturating
[44]         loc          Loss-of-continuity defect
[45]         error_ccm    Error-CCM defect
[46]         rdi          Remote defect indication
[47]         ack          The defects set have been acknowledged
[63:48]      spare        Kept; written only by an indirect write
===========  ===========  =====================================================

All counters wrap modulo 2\ :sup:`32`. A received CCM on an enabled session
matches if its remote MEP ID and interval code equal ``rmep`` and
``interval``. A match clears ``timer``, ``loc`` and ``error_ccm`` and loads
``rdi`` from the CCM. A mismatch sets ``error_ccm``. On a disabled session a
received CCM updates the counter entry and leaves the session unchanged.
``seq_error`` is computed for every received CCM, on a disabled session too.
Any of ``loc``, ``error_ccm`` or ``rdi`` that changes from 0 to 1 clears
``ack``. An indirect session write stores the entry as given, and does not
apply the rule that clears ``ack``.

The sweeper visits each endpoint once every 65,536 cycles. On an enabled
session it increments ``timer``, and sets ``loc`` when ``timer`` after the
increment is at or above the threshold for the session's interval. After
the visit's update, if any of the three defects is set and ``ack`` is 0, the
bank sends a defect event for the endpoint. Only a sweeper visit sends a
defect event. A disabled session is left unchanged and sends no event. A
defect therefore repeats its event at every visit until software
acknowledges it, and an acknowledge sets ``ack`` only if it names every
defect set at its slot (section 7).

The threshold table resets to the values below, the smallest number of sweeps
that covers 3.5 CCM intervals at 58.254 us a sweep.

====  ==========  ===========
Code  Interval    Threshold
====  ==========  ===========
0     disabled    0
1     3.33 ms     201
2     10 ms       601
3     100 ms      6,009
4     1 s         60,082
5     10 s        600,815
6     1 min       3,604,889
7     10 min      36,048,890
====  ==========  ===========

7. Registers
============

The AXI4-Lite slave decodes the 12-bit word addresses below. An access to any
other address, or a read of a write-only register, gives SLVERR and changes
nothing. ``s_axi_wstrb`` selects the bytes written in read-write registers.

=======  ==============  ====  ============================================================
Offset   Register        Type  Fields
=======  ==============  ====  ============================================================
0x000    ID              RO    0x4346_4D31
0x004    STATUS          RO    [0] busy, [1] core_reset, [2] ready, [3] error
0x008    IND_ADDR        RW    [11:0] index, [14:12] kind
0x00C    IND_CMD         WO    [1:0] 0 read, 1 write, 2 acknowledge
0x010    IND_DATA0       RW    Data word 0
0x014    IND_DATA1       RW    Data word 1
0x018    IND_DATA2       RW    Data word 2
0x01C    IND_DATA3       RW    Data word 3
0x020    IRQ_PENDING     W1C   [7:0] one bit per bank
0x024    IRQ_ENABLE      RW    [7:0] one bit per bank, reset 0
0x040    DEFECT_FIRST0   RO    Bank 0: [11:0] MEP index, [12] loc, [13] error_ccm,
                               [14] rdi, [31] pending
...      ...             ...   ...
0x05C    DEFECT_FIRST7   RO    Bank 7, same layout
=======  ==============  ====  ============================================================

Bits that a register's fields do not name read as 0 and are ignored on
write. IND_CMD ignores bits [31:2], and a threshold command (kind 3) ignores
bits [11:6] of the index. An address whose bits [1:0] are not 0 is not
decoded as its word and gives SLVERR.

STATUS bits: ``busy`` is 1 while an indirect command is in progress,
``core_reset`` is 1 while the ``clk`` domain is in reset, ``ready`` is 1 once
the clear walk has ended, and ``error`` is 1 if the last command ended with
SLVERR. ``busy`` falls when the command's write response becomes valid, or
one ``aclk`` cycle later after a command that ``rst_n`` ended.

The indirect kinds are listed below.

====  ==========  ======================================  =============================
Kind  Entry       Index                                   Data words
====  ==========  ======================================  =============================
0     MA entry    [11:10] lane, [9:0] handle              DATA0
1     Counter     [11:0] MEP index                        DATA0 txfcl, DATA1 rxfcl,
                                                          DATA2 tx_seq, DATA3 rx_seq
2     Session     [11:0] MEP index                        DATA0 bits [31:0],
                                                          DATA1 bits [63:32],
                                                          acknowledge DATA0 [14:12]
3     Threshold   [5:3] bank, [2:0] interval code         DATA0 [27:0]
====  ==========  ======================================  =============================

A write to IND_CMD starts a command on the entry that IND_ADDR names. Its
write response is held until the command ends: OKAY once a write has taken
effect or a read result is in the data words, SLVERR if the ``clk`` domain is
in reset or its clear walk has not ended, if the kind is 4 to 7, or if the op
is acknowledge on a kind other than session or is 3. A read returns the
entry's value as it stands at the command's slot. A write replaces the whole
entry. An acknowledge names in IND_DATA0 the defects that software has been
shown, in DEFECT_FIRST's flag layout ([12] loc, [13] error_ccm, [14] rdi),
and the other bits of the data words are ignored. It sets the session's
``ack`` bit only if every defect set at its slot is among them. Otherwise
``ack`` keeps its value, and the next sweeper visit reports the endpoint
again with all its set defects. An acknowledge changes nothing else and
answers OKAY either way. The slave accepts one write at a time, so a command
cannot be issued while another is in progress. A read that ends with OKAY
writes all four data words, with 0 in every bit that its kind does not use,
and a write or acknowledge leaves the data words unchanged. IND_CMD ignores
``s_axi_wstrb``. A write to a read-only register is ignored and answered with
OKAY.

A defect event from bank ``b`` sets IRQ_PENDING[b]. If that bit was 0, the
event's endpoint and flags are stored in DEFECT_FIRST\ ``b``. ``irq`` is 1
while any bit of IRQ_PENDING AND IRQ_ENABLE is 1. Software reads
DEFECT_FIRST\ ``b``, writes its bits [14:12] to IND_DATA0, acknowledges the
endpoint (kind 2, op 2) and then clears the pending bit. A defect that rises
between the event and the acknowledge, or that a later visit reported while
the pending bit was still set (DEFECT_FIRST keeps the first event's flags),
is therefore reported again rather than covered. A later unacknowledged
defect in the bank raises the bit again at its next sweep. An event in the
same cycle as the clear leaves the bit set with the event's endpoint stored.
A clear needs the byte 0 strobe. DEFECT_FIRST keeps its fields after a clear
and reads with bit 31 at 0. Events that arrive while ``aresetn`` is asserted
are dropped, and the defect is reported again at its next visit.

8. Where requests meet
======================

Every bank operation owns one slot of its bank's macro port. All operations
on one entry take effect in slot order, each exactly once, and each response
reports the state right after its own update. The outcomes that the design
fixes are listed below.

==================================================  ===================================================
Case                                                Outcome
==================================================  ===================================================
Two lanes on one endpoint in one cycle              One reservation per bank per cycle; the lane with
                                                    rotating priority goes first, the other in a later
                                                    cycle. The order between lanes is free.
One lane back to back on one endpoint               Answered in descriptor order, updates in order,
                                                    lane-only outcomes of that endpoint included
Lane operation and sweeper visit on one entry       Ordered by slot; both take effect
Indirect access and lane operation on one entry     Ordered by slot; an indirect request is reserved
                                                    ahead of lanes in the same cycle
Indirect read of an entry in flight                 Returns the value after every operation with an
                                                    earlier slot
MA write and lane lookups on one lane               Lookups accepted before the command drains the lane
                                                    use the old entry, later ones the new entry
MA write on one lane and lookups on other lanes     Independent; other lanes do not stall
Responses of one lane                               May leave out of descriptor order, matched by tag;
                                                    at most one per cycle
==================================================  ===================================================

9. Bank partition ports
=======================

The bank ``cfm_bank`` has the ports below. Every input and output is
registered inside the bank. ``rst_n`` is synchronous and comes from the top's
reset tree.

=====================  =====  =====  ===============================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================
``clk``                in     1      Core clock
``rst_n``              in     1      Synchronous reset, active low
``scan_en``            in     1      Scan shift enable
``test_mode``          in     1      Test mode
``scan_in``            in     4      Scan chain inputs
``scan_out``           out    4      Scan chain outputs
``reqN_valid``         in     1      Request from lane N = 0 to 3
``reqN_data``          in     77     Request (below)
``cfg_valid``          in     1      Indirect access
``cfg_data``           in     145    Indirect access (below)
``rsp_valid``          out    1      Response valid
``rsp_data``           out    128    Response or indirect read data
``rsp_lane``           out    2      Lane of the response
``rsp_cfg``            out    1      The response answers an indirect access
``defect_valid``       out    1      Defect event
``defect_data``        out    12     [8:0] entry, [9] loc, [10] error_ccm, [11] rdi
=====================  =====  =====  ===============================================

At most one of ``req0_valid`` to ``req3_valid`` and ``cfg_valid`` is 1 in
any cycle. A request has the fields below.

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
[4:0]      slot        Reserved slot, tick modulo 32
[13:5]     entry       Macro pair [8], address [7:0]
[16:14]    op          0 data rx, 1 data tx, 2 CCM rx, 3 CCM tx, 4 LM read
[24:17]    tag         Descriptor tag
[26:25]    action      Action for the response
[27]       mep_rx      Receive side
[59:28]    seq         Frame sequence number
[72:60]    rmep        CCM remote MEP ID
[75:73]    interval    CCM interval code
[76]       rdi         CCM RDI
=========  ==========  ===================================================

An indirect access has the fields below.

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
[4:0]      slot        Reserved slot
[13:5]     entry       Entry, or interval code in [7:5] for a threshold
[16:14]    op          0 read counter, 1 write counter, 2 read session,
                       3 write session, 4 acknowledge session,
                       5 read threshold, 6 write threshold
[144:17]   data        Counter [127:0], session [63:0], threshold [27:0],
                       defects named by an acknowledge [14:12]
=========  ==========  ===================================================

A response to a request (``rsp_cfg`` 0) has the layout of section 3, with the
bank's entry in the MEP field's bits [8:0] and 0 in bits [11:9]; the spine
fills in the bank number. A response to an indirect access (``rsp_cfg`` 1)
carries the entry's value as read at the slot, before the access's own
write, in the low bits of ``rsp_data``.

The bank samples ``rst_n`` into a register of its own. Its logic is cleared
at the second edge at which ``rst_n`` is low, and tick 0 is the cycle after
the first edge at which that register reads 1. A request or access is in the
bank's input register in the cycle after the edge that samples it, and is
issued in that cycle if its slot equals the tick. The response to slot ``s``,
or the defect event of a sweeper visit at ``s``, is valid in the cycle of
tick ``s + 3``. ``rsp_valid`` and ``defect_valid`` are 0 in every other
cycle, and while the logic is held in reset. ``rsp_lane`` and ``rsp_cfg``
are read only with ``rsp_valid``. The indirect engine sends a new access only after the
previous one has been answered.

The scheduler never sends two things that meet on the bank port, so the
cases below arise only from a fault upstream or from a testbench that drives
the bank alone. The port belongs first to the clear walk (ticks 0 to 255),
then to the write of the operation two slots earlier, then to the sweeper,
an indirect access and lanes 0 to 3, in that order. The outcomes are listed
below.

========================================================  ====================================================
Case                                                      Outcome
========================================================  ====================================================
Request or access due while another owner holds the port  Not issued. It is discarded in the next cycle, when
                                                          its slot has passed, with no response
Sweeper slot while a write holds the port                 No visit. The same entry is visited at the next
                                                          sweeper slot
Request or access whose slot has passed on arrival        Discarded on arrival, with no response
(``slot - tick`` modulo 32 from 17 to 31)
A queue head discarded with requests behind it            Each later request is issued at its slot if it is
                                                          still ahead, and discarded otherwise
More than one ``reqN_valid`` in a cycle                   The lowest lane's request is taken and the others
                                                          are dropped
Request to a lane queue that holds ``QUEUE_DEPTH``        Dropped, even if the head issues in that cycle
requests
Request or access in a cycle in which the bank is in      Dropped, and ``bank_error`` is not set
reset
========================================================  ====================================================

Every case but the last sets ``bank_error``, which only ``rst_n`` clears. It
is seen in the flags of the lane responses that follow, and an event within
a cycle of an operation's slot may or may not be reported by that
operation.
