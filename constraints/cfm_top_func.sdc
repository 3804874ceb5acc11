# ==============================================================================
# cfm_top_func.sdc
# Functional mode of the top
# ==============================================================================
# Functional mode: the scan muxes select functional data, the clock gates
# follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cfm_top_common.sdc]
