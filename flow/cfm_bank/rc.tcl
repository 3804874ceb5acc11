# ==============================================================================
# rc.tcl
# Wire parasitics of the bank at every stage
# ==============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree's buffered
# wires are routed on M4 and M5 (19 to 20 ohm/um), and the leaf nets, which
# run on M2 and M3, are short, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5
