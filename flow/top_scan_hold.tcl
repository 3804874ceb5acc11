# ==============================================================================
# top_scan_hold.tcl
# Scan enable held out of global placement's repair
# ==============================================================================
# The scan enable reaches every scan flop of the spine, about 9,200 pins.
# Repaired as one net it ran for over a quarter of an hour without end, and
# left unbuffered it shows a slack near -180 ns that upsets timing-driven
# placement. For global placement alone it is therefore held at 0 and left
# as it is. top_scan_stitch.tcl then builds its tree by location and lifts
# both settings.
set_case_analysis 0 [get_ports $::env(CFM_SCAN_ENABLE)]
set_dont_touch [get_nets [[[[ord::get_db_block] findBTerm $::env(CFM_SCAN_ENABLE)] getNet] getName]]
