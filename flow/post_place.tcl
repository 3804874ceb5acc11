# ==============================================================================
# post_place.tcl
# Supply connections of cells added in placement
# ==============================================================================
# The flow joins new cells to the supplies only in its final report, so the
# buffers of placement repair are connected here.
global_connect
