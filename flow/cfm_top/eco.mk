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

# The routes of the ECO keep signals 25 nm (the kit's tip-to-side spacing,
# Mx.S.2) from the short edges of the supply's via pads on M3, which the
# router's rules hold only to 18 nm (flow/eco_keepout.tcl, stack_keepouts).
CFM_STACK_KEEPOUT_LAYERS  := M3
CFM_STACK_KEEPOUT_SPACING := 0.025
