# ==============================================================================
# top_global_place.tcl
# Steps of the top after global placement
# ==============================================================================
# The band between the southern MA macros opens to the repairs' buffers.
# The guided registers move first, so that the scan chains follow their
# final places.
source [file join [file dirname [info script]] top_gap_blockage.tcl]
fp::open_gap
source [file join [file dirname [info script]] top_guides.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
