# ==============================================================================
# cfm_bank_func.sdc
# Functional mode of the bank
# ==============================================================================
# Functional mode: the scan muxes select functional data and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cfm_bank_common.sdc]
