# ==============================================================================
# cfm_gate_shift.sdc
# Shift mode of the release test
# ==============================================================================
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Clock clk
# ==============================================================================
create_clock -name clk -period 889 [get_ports clk]

set_input_delay  -clock clk 300 [get_ports {en d}]
set_output_delay -clock clk 300 [get_ports {q rst_q_n}]

# ==============================================================================
# Reset
# ==============================================================================
# Bounded from its pin as the top's resets are.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
