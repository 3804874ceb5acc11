# ==============================================================================
# top_grt.tcl
# Layer reserve and legalization reach at global route
# ==============================================================================
# The repairs after global routing legalize their buffers with the flow's
# own detailed_placement, which must reach a row from over a bank.
source [file join [file dirname [info script]] top_reach.tcl]
source [file join [file dirname [info script]] top_fastroute.tcl]

# Setup repair here works on the global routes' parasitics and is slow at
# this size, so it takes fewer endpoints than after the tree.
set ::env(TNS_END_PERCENT) $::env(CFM_GRT_TNS_END_PERCENT)
