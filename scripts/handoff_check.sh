#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff_check.sh
# Reads every hand-off view back once
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

handoff=${1:?usage: scripts/handoff_check.sh HANDOFF_FOLDER READBACK_FILE}
readback=${2:?usage: scripts/handoff_check.sh HANDOFF_FOLDER READBACK_FILE}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
tech_lef=$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
work=$handoff/readback
cell_libs=${HANDOFF_CELL_LIBS:-}
corners="slow typical fast"
extractions="SS TT FF"

rm -rf "$work"
mkdir -p "$work" "$(dirname "$readback")"
: > "$readback"
failed=0

say() {
  echo "$*" | tee -a "$readback"
}

fail() {
  say "problem: $*"
  failed=1
}

# Run one reader, keep its log, and copy its report lines.
read_back() {
  local name=$1
  local log=$work/$name.log
  shift
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(LEF|LIB|NETLIST|GDS|problem)' "$log" | tee -a "$readback"
  if [ $status -ne 0 ]; then
    fail "$name stopped ($(grep -E '^(Error|GDS FAIL)' "$log" | head -n 1 | cut -c1-200)), see $log"
  fi
}

for tool in openroad sta "$python"; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -r "$tech_lef" ] || fail "no technology LEF $tech_lef"
[ -n "$cell_libs" ] || fail "HANDOFF_CELL_LIBS names no Liberty of the kit's cells"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
for level in cfm_top cfm_bank; do
  files="$level.gds $level.lef $level.v"
  for corner in $corners; do files="$files ${level}_$corner.lib"; done
  for rc in $extractions; do files="$files ${level}_$rc.spef"; done
  for mode in common func shift; do files="$files sdc/${level}_$mode.sdc"; done
  for file in $files; do
    [ -s "$handoff/$level/$file" ] || fail "$level/$file is missing or empty"
  done
  say "FILES $level: $(echo $files | wc -w) views, $(du -shL "$handoff/$level" 2> /dev/null | cut -f1)"
done

# Netlist and parasitics headers
for level in cfm_top cfm_bank; do
  netlist=$handoff/$level/$level.v
  [ -s "$netlist" ] && { grep -q "^module $level" "$netlist" && [ "$(tail -n 1 "$netlist" | tr -d '[:space:]')" = endmodule ]; } \
    || fail "$level/$level.v holds no complete module $level"
  for rc in $extractions; do
    spef=$handoff/$level/${level}_$rc.spef
    [ -s "$spef" ] && head -n 1 "$spef" | grep -q '^\*SPEF' && head -n 20 "$spef" | grep -q "^\*DESIGN \"$level\"" \
      || fail "$level/${level}_$rc.spef has no SPEF header for $level"
  done
done

# Budget of the bank partition
for run in func_SS func_FF shift_SS shift_FF; do
  budget=$handoff/cfm_bank/budget/$run.txt
  result=$(grep '^RESULT' "$budget" 2> /dev/null)
  if [ -n "$result" ]; then
    say "BUDGET $run: ${result#RESULT }"
  else
    fail "cfm_bank/budget/$run.txt has no result"
  fi
done

# ------------------------------------------------------------------------------
# Abstracts and timing views
# ------------------------------------------------------------------------------
# OpenROAD reads each abstract with the slow view and compares their pins.
# OpenSTA reads every corner's view on its own.
declare -A probe=([cfm_top]="clk lane0_req_valid lane0_rsp_valid" [cfm_bank]="clk req0_valid rsp_valid")
for level in cfm_top cfm_bank; do
  if [ -s "$handoff/$level/$level.lef" ] && [ -s "$handoff/$level/${level}_slow.lib" ]; then
    read_back lef_$level env CFM_READ_DESIGN=$level CFM_READ_TECH_LEF=$tech_lef \
      CFM_READ_LEF=$handoff/$level/$level.lef CFM_READ_LIB=$handoff/$level/${level}_slow.lib \
      openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lef.tcl
  fi
  read -r clock input output <<< "${probe[$level]}"
  for corner in $corners; do
    [ -s "$handoff/$level/${level}_$corner.lib" ] || continue
    read_back lib_${level}_$corner env CFM_READ_DESIGN=$level CFM_READ_LIB=$handoff/$level/${level}_$corner.lib \
      CFM_READ_CLOCK=$clock CFM_READ_INPUT=$input CFM_READ_OUTPUT=$output CFM_READ_WORK=$work \
      sta -no_init -no_splash -exit scripts/handoff_lib.tcl
  done
done

# ------------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ------------------------------------------------------------------------------
# Each level is timed once at SS in functional mode from the hand-off folder
# alone, the top with the bank's slow view.
for level in cfm_top cfm_bank; do
  libs=$cell_libs
  [ $level = cfm_top ] && libs="$libs $handoff/cfm_bank/cfm_bank_slow.lib"
  read_back netlist_$level env CFM_READ_DESIGN=$level CFM_READ_LIBS="$libs" \
    CFM_READ_NETLIST=$handoff/$level/$level.v CFM_READ_SPEF=$handoff/$level/${level}_SS.spef \
    CFM_READ_SDC=$handoff/$level/sdc/${level}_func.sdc \
    sta -no_init -no_splash -exit scripts/handoff_netlist.tcl
done

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
if [ -s "$handoff/cfm_top/cfm_top.gds" ] && [ -s "$handoff/cfm_bank/cfm_bank.gds" ]; then
  read_back gds "$python" scripts/handoff_gds.py "$handoff/cfm_top/cfm_top.gds" "$handoff/cfm_bank/cfm_bank.gds" \
    "$handoff/cfm_top/cfm_top.lef" "$handoff/cfm_bank/cfm_bank.lef"
fi

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if [ $failed -eq 0 ]; then
  say "HANDOFF CHECK PASS $handoff"
else
  say "HANDOFF CHECK FAIL $handoff"
fi
exit $failed
