# ==============================================================================
# cfm_bank_common.sdc
# Clock, derates and port budgets of the bank
# ==============================================================================
# Times are in ps and capacitances in fF, as in the kit's Liberty.
source /opt/signoff/sdc.tcl

# ==============================================================================
# Clock clk
# ==============================================================================
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# On-chip variation
# ==============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==============================================================================
# Port drivers and loads
# ==============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==============================================================================
# Port budgets
# ==============================================================================
# Both sides of every bank port are registered. The top takes 60% of the
# period (533 ps) and the bank the rest, counted from the mean clock arrival
# at the bank's registers.
set outside [at_mean_arrival clk]

# Requests
set_input_delay  {*}$outside -max 533 [get_ports {req*_valid req*_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {req*_valid req*_data[*]}]

# Indirect access
set_input_delay  {*}$outside -max 533 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_valid cfg_data[*]}]

# Responses
set_output_delay {*}$outside -max 533 [get_ports {rsp_valid rsp_data[*] rsp_lane[*] rsp_cfg}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid rsp_data[*] rsp_lane[*] rsp_cfg}]

# Defect events
set_output_delay {*}$outside -max 533 [get_ports {defect_valid defect_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {defect_valid defect_data[*]}]

# Reset and test
set_input_delay  {*}$outside -max 533 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 533 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
