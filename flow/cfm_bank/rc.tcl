# ==============================================================================
# rc.tcl
# Wire parasitics of the bank at every stage
# ==============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, mostly M5, so clock nets are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
