# ==============================================================================
# grt.tcl
# Hold margin of the bank's repair at global routing
# ==============================================================================
# The repair on global routes leaves 15 ps of hold, 5 more than after the
# tree. With 10 ps at both, bank run 19's extracted hold missed by 0.4 ps at
# FF (req2_valid), and 15 ps after the tree stopped on the resizer's buffer
# limit (RSZ-0060 at 3,356 hold buffers, bank run 20). Only the paths still
# short on the global routes take buffers here.
set ::env(HOLD_SLACK_MARGIN) 15
