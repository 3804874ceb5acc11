# ==============================================================================
# top_final.tcl
# M8 and M9 resistance for the final drop analysis
# ==============================================================================
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the top's mesh without it (PSM-0021). The values
# are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
