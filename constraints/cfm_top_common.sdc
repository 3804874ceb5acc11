# ==============================================================================
# cfm_top_common.sdc
# Clocks, derates, port budgets and resets of the top
# ==============================================================================
# Times are in ps and capacitances in fF, as in the kit's Liberty. The flow
# reads this file alone, with scan_en and test_mode free, so that both modes
# are repaired. The mode files add case analysis for sign-off.
source /opt/signoff/sdc.tcl

set clk_period  889
set aclk_period 1778

# ==============================================================================
# Clocks clk and aclk
# ==============================================================================
# aclk is divided from clk outside the block and rises with every second clk
# edge, so both start with a rising edge at 0 and every path between them is
# timed.
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# On-chip variation
# ==============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The MA table macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==============================================================================
# Port drivers and loads
# ==============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==============================================================================
# Port budgets, clk
# ==============================================================================
set core_outside [at_mean_arrival clk]

# Descriptor lanes
set lane_inputs  [get_ports {lane*_req_valid lane*_req_data[*]}]
set lane_outputs [get_ports {lane*_req_ready lane*_rsp_valid lane*_rsp_data[*]}]

set_input_delay  {*}$core_outside -max 356 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 400 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# Scan chains 0 to 7, with the lanes' budgets. Chain 8 holds the aclk
# flops and is timed in the aclk section. scan_en and test_mode hold one
# value in each mode and get no budget: timed against clk they would reach
# the AXI outputs through the reset synchronizers' test bypass, a path of
# neither mode.
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 356 $clk_scan_in
set_input_delay  {*}$core_outside -min 0   $clk_scan_in
set_output_delay {*}$core_outside -max 400 $clk_scan_out
set_output_delay {*}$core_outside -min 0   $clk_scan_out

# ==============================================================================
# Port budgets, aclk
# ==============================================================================
set axi_outside [at_mean_arrival aclk]
set axi_budget  [expr { 0.55 * $aclk_period }]
set irq_budget  [expr { 0.50 * $aclk_period }]

# AXI4-Lite slave
set axi_inputs [get_ports {
  s_axi_awaddr[*] s_axi_awvalid
  s_axi_wdata[*]  s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready
  s_axi_araddr[*] s_axi_arvalid
  s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready
  s_axi_wready
  s_axi_bresp[*]  s_axi_bvalid
  s_axi_arready
  s_axi_rdata[*]  s_axi_rresp[*] s_axi_rvalid
}]

set_input_delay  {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0           $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0           $axi_outputs

# Interrupt
set_output_delay {*}$axi_outside -max $irq_budget [get_ports irq]
set_output_delay {*}$axi_outside -min 0           [get_ports irq]

# Scan chain 8, whose flops are all on aclk, with the lanes' budgets. Timed
# against clk, its input missed hold by 62.6 ps at FF on top run 19, since
# aclk reaches the AXI slave's flops at another time than clk's mean.
set_input_delay  {*}$axi_outside -max 356 [get_ports {scan_in[8]}]
set_input_delay  {*}$axi_outside -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$axi_outside -max 400 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_outside -min 0   [get_ports {scan_out[8]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================
# Clear arcs are traced, so that the reset bounds below run on from the
# clear pins through the registers to the outputs that must fall with the
# reset pin.
set ::sta_preset_clear_arcs_enabled 1

# rst_n and aresetn assert at any time. They reach the clear pins of the
# synchronizers, and rst_n holds the lane ready outputs low through a gate.
# In shift mode test_mode passes them around the synchronizers to the reset
# logic and, for aresetn, to the AXI ready outputs. Having no clock, each is
# bounded from its port to one period of its domain, and its hold and
# removal checks are cut. The timer adds an output's budget to the bound, so
# every laneN_req_ready gets the period less its budget from rst_n, and the
# AXI ready and valid outputs theirs from aresetn.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]
