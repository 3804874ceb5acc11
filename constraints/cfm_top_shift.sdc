# ==============================================================================
# cfm_top_shift.sdc
# Scan shift mode of the top
# ==============================================================================
# Scan shift: every scan flop takes its scan input, every clock gate is held
# open and both reset synchronizers pass their reset pin straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cfm_top_common.sdc]
