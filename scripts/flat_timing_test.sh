#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flat_timing_test.sh
# Flat timing of a clock gate held open
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/flat_timing_test}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
test=scripts/flat_timing_test
mkdir -p "$out"

export CFM_FLAT_DESIGN=cfm_gate_top CFM_FLAT_MODE=shift CFM_FLAT_CORNER=slow
export CFM_FLAT_LIBS="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
export CFM_FLAT_NETLISTS="$test/cfm_gate_top.v $test/cfm_gate_bank.v"
export CFM_FLAT_SDC=$test/cfm_gate_shift.sdc CFM_FLAT_TREE=0 CFM_FLAT_CLOCKS=clk
export CFM_FLAT_SPEF= CFM_FLAT_BLOCKS= CFM_FLAT_TYPICAL_ONLY=

# The netlist has no parasitics, so every driver goes unannotated.
export CFM_FLAT_UNANNOTATED_MAX=20

# ==============================================================================
# Cases
# ==============================================================================
misses=()

# run NAME RELEASE STATUS: one session, which must end with STATUS
run() {
  local name=$1 release=$2 want=$3
  CFM_FLAT_RELEASE=$release sta -no_init -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" != "$want" ]; then
    misses+=("$name ended with $status, not $want")
  fi
}

# expect NAME PATTERN: a line of the log must match
expect() {
  grep -qE "$2" "$out/$1.log" || misses+=("$1: no line matches '$2'")
}

# refuse NAME PATTERN: no line of the log may match
refuse() {
  ! grep -qE "$2" "$out/$1.log" || misses+=("$1: a line matches '$2'")
}

# Released at the gate, the register behind it is timed and the bypass
# keeps the mode's constant. The bank's spare output, which the top leaves
# open, drives nothing and is noted, not failed.
run released test_mode 0
expect released '^Note: test_mode released at 1 clock-gate test enables, through 1 buffers, and held at 1 on its 2 other loads; 4 other constants unchanged$'
expect released '^u_bank_0/u_flop/D \(DFFHQNx1_ASAP7_75t_R\) .*\(MET\)$'
expect released '^Note: 8 endpoints, 5 timed, 0 constant, 1 released test enables, 1 with their arcs cut, 1 driving nothing, 0 unconstrained$'
expect released '^Note: outputs driving nothing: u_bank_0/u_spare/Y$'
expect released '^RESULT PASS shift/slow '

# Held at the port, the gate passes no edge, so the register and the
# output behind it have no check and the session fails.
run held "" 1
refuse held '^u_bank_0/u_flop/D '
expect held '^problem: 2 endpoints have no setup check \(q u_bank_0/u_flop/D\)$'
expect held '^RESULT FAIL shift/slow '

# ==============================================================================
# Result
# ==============================================================================
for miss in "${misses[@]}"; do
  echo "problem: $miss"
done
if [ ${#misses[@]} -eq 0 ]; then
  echo "RESULT PASS clock gate released: flop timed; held: flop unconstrained and the session fails"
else
  echo "RESULT FAIL ${#misses[@]} misses, logs in $out"
  exit 1
fi
