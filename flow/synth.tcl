# ==============================================================================
# synth.tcl
# Hierarchical synthesis with clock gates mapped to ICG
# ==============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# The clock gate wrapper becomes one ICG cell. Its latch and AND gate would
# otherwise be mapped as loose cells that the tree builder cannot balance.
# The front end gives every instance its own copy of the wrapper, so all of
# them are pointed at the one mapped module first.
chtype -set cfm_clock_gate t:cfm_clock_gate*
read_verilog -overwrite $::env(CFM_CLOCK_GATE_MAP)
hierarchy -check -top $::env(DESIGN_NAME)

# Registers named *_copy_q are copies that each drive one part of a wide
# select. Merging equal registers would undo them, so their flops are kept.
setattr -set keep 1 w:*_copy_q* %ci1 t:$*dff* %i

# ==============================================================================
# Coarse synthesis, hierarchy kept
# ==============================================================================
set extra_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"

synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$extra_map

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$extra_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ==============================================================================
# Clock gating of enable registers
# ==============================================================================
# clockgate only takes flops whose enable has priority over their reset
# ($_SDFFCE_ and plain enables). A flop whose reset overrides its enable
# ($_SDFFE_) keeps its enable mux, so a closed gate never hides a reset.
tee -o $::env(REPORTS_DIR)/synth_gating_before.txt stat
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CFM_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_gating_after.txt stat

# ==============================================================================
# Mapping
# ==============================================================================
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# ==============================================================================
# Reports and netlist
# ==============================================================================
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
