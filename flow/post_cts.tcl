# ==============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ==============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow skips its own repair after
# the tree (SKIP_CTS_REPAIR_TIMING), so that repair sees these budgets.
set ::clock_tree_built 1
read_sdc $::env(CFM_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
