# ==============================================================================
# top_reach.tcl
# Legalization reach of the top after placement
# ==============================================================================
# The flow's own detailed_placement calls in the clock tree and global route
# stages take no arguments, and the placement's reach is not passed to those
# stages. Buffers that land over a bank then fail legalization (DPL-0036),
# so the command is wrapped to add the reach that placement used.
if { [info commands ::cfm_stock_detailed_placement] eq "" } {
  rename ::detailed_placement ::cfm_stock_detailed_placement
  proc ::detailed_placement { args } {
    if { "-max_displacement" ni $args } {
      set args [concat $::env(CFM_DETAIL_PLACEMENT_ARGS) $args]
    }
    ::cfm_stock_detailed_placement {*}$args
  }
}
