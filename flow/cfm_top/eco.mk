# ==============================================================================
# eco.mk
# Settings of the ECO round on the routed top
# ==============================================================================
# The repairs on the routed top read the extraction that sign-off reads, so
# they keep small margins, since each buffer or resized cell is a net routed
# again beside the finished wires. Setup and hold are repaired to 5 ps at SS
# and FF over every failing endpoint.
CFM_ECO_SETUP_MARGIN := 5
CFM_ECO_HOLD_MARGIN  := 5
