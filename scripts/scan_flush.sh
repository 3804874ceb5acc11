#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_flush.sh
# Scan shift simulation through every chain of a netlist
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
stage=${2:-6_final}
case $level in
  bank) design=cfm_bank; clocks="clk";      resets="rst_n" ;;
  top)  design=cfm_top;  clocks="clk aclk"; resets="rst_n aresetn" ;;
  *)    echo "usage: scripts/scan_flush.sh bank|top [stage]"; exit 2 ;;
esac

out=${SCAN_FLUSH_OUT:-build/scan_flush/$level}
bank_base=build/cfm_bank/results/asap7/cfm_bank/base
top_base=build/cfm_top/results/asap7/cfm_top/base
# The finished top is the routed top after its threshold-voltage swap.
top_final=$top_base/6_final.v
bank_final=${BANK_NETLIST:-$bank_base/6_final.v}
bank_report=${BANK_REPORT:-build/cfm_bank/reports/asap7/cfm_bank/base/scan_chains.txt}
top_report=${TOP_REPORT:-build/cfm_top/reports/asap7/cfm_top/base/scan_chains.txt}
seconds=${SCAN_FLUSH_SECONDS:-1800}
jobs=${SCAN_FLUSH_JOBS:-2}

fail() {
  echo "SCAN FLUSH FAIL $level: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The top's netlist holds the banks as instances of cfm_bank, which the
# bank's final netlist fills.
if [ $level = bank ]; then
  base=$bank_base
  final=$bank_base/6_final.v
  netlist=${BANK_NETLIST:-}
else
  base=$top_base
  final=$top_final
  netlist=${TOP_NETLIST:-}
fi

# A stage before the final one has no netlist, so it is written from the
# stage's database.
if [ -z "$netlist" ] && [ $stage != 6_final ]; then
  command -v openroad > /dev/null || fail "no openroad on PATH"
  [ -f $base/$stage.odb ] || fail "no database $base/$stage.odb"
  netlist=$out/${design}_$stage.v
  printf 'read_db %s\nwrite_verilog %s\n' $base/$stage.odb $netlist > $out/write_netlist.tcl
  openroad -no_init -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "openroad could not write $netlist (see $out/write_netlist.log)"
fi
netlist=${netlist:-$final}

[ -f "$netlist" ]    || fail "no netlist $netlist"
[ -f "$bank_final" ] || fail "no bank netlist $bank_final"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Functions only, from the typical Liberty of each threshold voltage. The
# clock gates give their output as a statetable, which read_liberty cannot
# read, so it skips them (-ignore_miss_func) and tb/cfm_scan_icg.v models
# them.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
              SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f $lib_dir/asap7sc7p5t_$file ] || fail "no Liberty file $lib_dir/asap7sc7p5t_$file"
    libraries="$libraries read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file;"
  done
done
TMPDIR=/tmp yosys -q -p "$libraries write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 \
  || fail "yosys could not write the cell models (see $out/cells.log)"

models="$out/cells.v tb/cfm_scan_icg.v models/fakeram_256x128.v models/fakeram_256x64.v"

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
arguments="--top $design --out $out --netlist $netlist"
reports="--report cfm_bank=$bank_report"
if [ $level = top ]; then
  arguments="$arguments --netlist $bank_final"
  reports="$reports --report cfm_top=$top_report"
fi
for model in $models; do arguments="$arguments --model $model"; done
for clock in $clocks; do arguments="$arguments --clock $clock"; done
for reset in $resets; do arguments="$arguments --reset $reset"; done

python3 scripts/scan_flush_chains.py $arguments $reports > $out/trace.log 2>&1
trace=$?
cat $out/trace.log
# A failed trace still writes the harness when it can, so that the
# simulation shows what the chains do.
[ -f $out/scan_chains.svh ] && [ -f $out/scan_dut.svh ] || fail "the trace wrote no harness (see $out/trace.log)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  --top-module cfm_scan_flush_tb -Mdir $out/obj -I$out -o scan_flush \
  $models $out/netlist_*.v tb/cfm_scan_flush_tb.sv > $out/verilator.log 2>&1 \
  || fail "verilator could not build the harness (see $out/verilator.log)"

# Prints the chain lines of a run and fails it without a last verdict of
# SCAN FLUSH PASS.
status=0
check_run() {
  local name=$1 code=$2
  grep -E "^(CHAIN|FIGURE)" $out/run_$name.log | sed "s/^/$name: /"
  if [ $code -ne 0 ]; then
    echo "$name: simulation exited with $code"
    status=1
  elif [ "$(grep '^SCAN FLUSH' $out/run_$name.log | tail -n 1)" != "SCAN FLUSH PASS" ]; then
    echo "$name: $(grep '^SCAN FLUSH' $out/run_$name.log || echo 'no verdict')"
    status=1
  fi
}

# Verilator has two states, so an unknown at scan_out would pass for a
# value. Each run starts from other register contents (zeros, ones and a
# random fill), so that output which depends on the start shows up as a
# mismatch.
for start in "zeros +verilator+rand+reset+0" "ones +verilator+rand+reset+1" \
             "random +verilator+rand+reset+2 +verilator+seed+11"; do
  set -- $start
  name=$1
  shift
  timeout $seconds $out/obj/scan_flush "$@" > $out/run_$name.log 2>&1
  check_run $name $?
done

# Icarus keeps unknowns, so this run fails on an X at scan_out itself. It
# takes about a minute for the bank and is many times longer for the top,
# which runs it only with SCAN_FLUSH_FOUR_STATE=1.
four_state=${SCAN_FLUSH_FOUR_STATE:-$([ $level = bank ] && echo 1 || echo 0)}
if [ "$four_state" = 1 ]; then
  command -v iverilog > /dev/null || fail "no iverilog on PATH"
  iverilog -g2012 -o $out/four_state.vvp -I$out -s cfm_scan_flush_tb \
    $models $out/netlist_*.v tb/cfm_scan_flush_tb.sv > $out/iverilog.log 2>&1 \
    || fail "iverilog could not build the harness (see $out/iverilog.log)"
  timeout $seconds vvp -n $out/four_state.vvp > $out/run_four_state.log 2>&1
  check_run four_state $?
else
  echo "four_state: not run (SCAN_FLUSH_FOUR_STATE=1 runs it)"
fi

if [ $trace -ne 0 ]; then
  fail "chain trace (see $out/trace.log)"
fi
if [ $status -ne 0 ]; then
  fail "simulation (see $out/run_*.log)"
fi
echo "SCAN FLUSH PASS $level: $(grep -c '^CHAIN' $out/run_zeros.log) chains, netlist $netlist"
