==============================
Barathea-CFM spine unit ports
==============================

The spine's units meet at the ports below. Widths and field offsets are those
of ``cfm_pkg``. All units run on ``clk`` unless stated, and ``rst_n`` is the
synchronous core reset, active low, from the reset tree of the
Barathea-CFM specification (section 2.2). Every output named "registered" is
driven directly by a register.

1. Classified request
=====================

The elastic buffer's head carries a classified request of 86 bits.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
[0]        lane_only    The request needs no bank
[3:1]      bank         Bank, MEP index [11:9]
[75:4]     request      Bank request fields without the slot: the
                        Barathea-CFM interface's request bits [76:5]
[85:76]    flags        Response flags of a lane-only request
=========  ===========  ====================================================

A lane-only response is built from the tag, action, flags and the MEP index
``{bank, entry}`` of its classified request, with zero counters. The
crossbar holds four lane-only entries per lane, written in turn. Because a
lane-only answer that names a MEP waits behind the lane's slots at that bank,
answers can leave out of reservation order, so the select names the entry.

2. ``cfm_lane_front``
=====================

==================  =====  =====  ===============================================
Port                Dir    Width  Function
==================  =====  =====  ===============================================
``clk``             in     1
``rst_n``           in     1      Synchronous core reset
``arst_n``          in     1      The ``rst_n`` pin, which holds ``req_ready`` low
``test_mode``       in     1
``req_valid``       in     1      Lane port
``req_ready``       out    1      Lane port, registered and forced low
``req_data``        in     96     Lane port
``walk_done``       in     1      Clear walk has ended
``ma_hold``         in     1      Indirect engine asks for the MA macro
``ma_drained``      out    1      Hold in effect and E0 to E2 empty, registered
``lookup_ce``       out    1      MA read at E1
``lookup_addr``     out    8      MA row, handle [9:2] from the E0 register
``lookup_rdata``    in     128    MA macro output, valid after E1
``head_valid``      out    1      Elastic buffer head valid
``head_data``       out    86     Classified request
``head_bank``       out    8      Bank of the head, one-hot, registered
``head_pop``        in     1      Scheduler takes the head this cycle
==================  =====  =====  ===============================================

3. ``cfm_ma_table``
===================

The wrapper selects the indirect port whenever ``ind_sel`` is 1.

==================  =====  =====  ===============================================
Port                Dir    Width  Function
==================  =====  =====  ===============================================
``clk``             in     1
``lookup_ce``       in     1
``lookup_addr``     in     8
``ind_sel``         in     1      Indirect engine owns the macro
``ind_ce``          in     1
``ind_we``          in     1
``ind_addr``        in     8
``ind_wdata``       in     128
``rdata``           out    128    Macro read data
==================  =====  =====  ===============================================

4. ``cfm_scheduler``
====================

``rst_n`` comes from the reset stage at the spine centre. The scheduler adds
two register stages of its own, so that its tick is equal to every bank's.

====================  =====  ========  ================================================
Port                  Dir    Width     Function
====================  =====  ========  ================================================
``clk``               in     1
``rst_n``             in     1         Reset from the centre stage
``tick``              out    7         Tick counter, registered
``walk_done``         out    1         Set at tick 260 after release, registered
``head_valid``        in     4         Per lane
``head_data``         in     4 x 86
``head_bank``         in     4 x 8     One-hot bank of each head
``head_pop``          out    4
``ind_valid``         in     1         Indirect bank access waiting, registered here
``ind_bank``          in     3         Registered here
``ind_cfg``           in     140       Indirect access bits [144:5]
``ind_grant``         out    1         Reserved in the previous cycle, registered
``bank_grant``        out    8 x 4     E4, registered, lane of each bank's request
``lane_request``      out    4 x 77    E4, registered, each lane's request with
                                       the slot at its head's bank
``cfg_valid``         out    8         E4, registered
``cfg_data``          out    145       E4, registered, shared by all banks
``lo_push``           out    4         Lane-only response reserved, registered
``lo_data``           out    4 x 32    Tag [7:0], action [9:8], MEP [21:10],
                                       flags [31:22]
``next_sel_valid``    out    4         Crossbar select for the cycle that ends at
                                       E11, registered, one cycle early
``next_sel_source``   out    4 x 4     0 to 7 bank, 8 + k lane-only entry k
====================  =====  ========  ================================================

5. ``cfm_request_fanout``
=========================

One instance (``u_fanout_R``) serves row R, banks ``2R`` and ``2R + 1``. It
holds the E5 registers and the row's reset stage, and selects the granted
lane's request for each bank.

====================  =====  ========  ================================================
Port                  Dir    Width     Function
====================  =====  ========  ================================================
``clk``               in     1
``rst_n``             in     1         From the centre stage
``in_grant``          in     2 x 4     Grant of each bank of the row, one bit per lane
``in_lane_request``   in     4 x 77    Every lane's request
``in_cfg_valid``      in     2
``in_cfg_data``       in     145
``bank_rst_n``        out    2         To each bank's ``rst_n``, registered
``bank_req_valid``    out    2 x 4     To ``req0_valid`` ... ``req3_valid``
``bank_req_data``     out    2 x 77    To every ``reqN_data`` of the bank
``bank_cfg_valid``    out    2
``bank_cfg_data``     out    2 x 145
====================  =====  ========  ================================================

6. ``cfm_response_crossbar``
============================

The crossbar holds the return registers (E10) of all eight banks, the
select registers and the lane output registers (E11). It fills the bank
number into MEP bits [11:9], and passes indirect answers and defect events
on from the return registers. The lane output registers hold the response
inverted, so that each port is driven by a flop's inverting output alone.

=====================  =====  ========  ================================================
Port                   Dir    Width     Function
=====================  =====  ========  ================================================
``clk``                in     1
``rst_n``              in     1
``bank_rsp_valid``     in     8         From the banks
``bank_rsp_data``      in     8 x 128
``bank_rsp_lane``      in     8 x 2
``bank_rsp_cfg``       in     8
``bank_defect_valid``  in     8
``bank_defect_data``   in     8 x 12
``lo_push``            in     4         From the scheduler
``lo_data``            in     4 x 32
``next_sel_valid``     in     4         Select one cycle early
``next_sel_source``    in     4 x 4
``lane_rsp_valid``     out    4         Lane ports, registered
``lane_rsp_data``      out    4 x 128   Lane ports, registered
``ind_rsp_valid``      out    1         Indirect answer, registered
``ind_rsp_data``       out    128
``defect_valid``       out    8         Defect events, registered
``defect_data``        out    8 x 12
=====================  =====  ========  ================================================
