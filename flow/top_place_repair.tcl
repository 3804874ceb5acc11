# ==============================================================================
# top_place_repair.tcl
# Setup repair of the placed top, before the clock tree
# ==============================================================================
# Most of the top's delay is wire between rows, channel mouths and the
# spine's middle. Those nets are buffered and sized here, on the legal
# placement, so that the paths left to the repair after the tree are the
# ones that logic sets. A tenth of the violating endpoints left 440 of them
# failing, many on a weak final buffer or a long last wire, so 30% are
# taken.
repair_timing_helper -setup -repair_tns 30

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement

# Buffers from the repairs and the scan enable tree join the supplies.
global_connect
