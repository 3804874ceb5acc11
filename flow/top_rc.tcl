# ==============================================================================
# top_rc.tcl
# Wire parasitics of every stage
# ==============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# on the top's mesh, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated as M5, on which the tree is routed, in place of
# the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
