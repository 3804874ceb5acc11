# ==============================================================================
# top_pre_global_place.tcl
# Steps of the top before global placement
# ==============================================================================
source [file join [file dirname [info script]] top_scan_hold.tcl]
source [file join [file dirname [info script]] top_gap_blockage.tcl]
fp::close_gap
