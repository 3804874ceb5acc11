# ==============================================================================
# top_pre_route.tcl
# Keep-outs beside the supply's via pads, for the detailed route
# ==============================================================================
# The top's grid joins its M2 rails to the M5 straps through via stacks
# whose M3 pads have 28 and 34 nm edges. The kit's design rule manual holds
# such a tip 25 nm from a side (Mx.S.2), but its technology LEF gives the
# router an end-of-line rule only for edges under 25 nm, so the router holds
# these pads to the layer's 18 nm. Before the detailed route, each pad's
# short edges get an obstruction that stands out by the tip spacing less the
# layer's own (flow/eco_keepout.tcl, stack_keepouts); the hook after the
# route (top_post_route.tcl) removes them all, so that none stays in the
# design.
source [file join [file dirname [info script]] eco_keepout.tcl]
set ::cfm_obstructions_before [llength [[ord::get_db_block] getObstructions]]
set ::cfm_stack_keepouts [stack_keepouts [ord::get_db_block] \
  $::env(CFM_STACK_KEEPOUT_LAYERS) $::env(CFM_STACK_KEEPOUT_SPACING)]
if { [llength $::cfm_stack_keepouts] == 0 } {
  utl::error FLW 1008 "No supply via pad on $::env(CFM_STACK_KEEPOUT_LAYERS) has an edge of 36 nm or less, so no keep-out was made."
}
