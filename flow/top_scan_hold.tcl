# ==============================================================================
# top_scan_hold.tcl
# Scan enable kept out of repair in global placement
# ==============================================================================
# The scan enable reaches every scan flop of the spine, about 9,200 pins.
# Timing-driven placement's repair of it as one net ran for over a quarter
# of an hour without end, so it is left alone until top_scan_stitch.tcl
# builds its tree by location after global placement.
set_dont_touch [get_nets $::env(CFM_SCAN_ENABLE)]
