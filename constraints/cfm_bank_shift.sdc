# ==============================================================================
# cfm_bank_shift.sdc
# Scan shift mode of the bank
# ==============================================================================
# Scan shift: every scan flop takes its scan input and every clock gate is
# held open by test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cfm_bank_common.sdc]
