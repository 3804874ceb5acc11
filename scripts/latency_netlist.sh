#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# latency_netlist.sh
# Bench latency run on the routed netlists of both levels
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${LATENCY_NETLIST_OUT:-build/latency_netlist}
top_netlist=${TOP_NETLIST:-build/cfm_top/results/asap7/cfm_top/base/6_final.v}
bank_netlist=${BANK_NETLIST:-build/cfm_bank/results/asap7/cfm_bank/base/6_final.v}
seconds=${LATENCY_NETLIST_SECONDS:-1800}
jobs=${LATENCY_NETLIST_JOBS:-2}
log=$out/run.test=latency.log

fail() {
  echo "RESULT FAIL netlist latency run: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

[ -f "$top_netlist" ]  || fail "no top netlist $top_netlist"
[ -f "$bank_netlist" ] || fail "no bank netlist $bank_netlist"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Functions only, as for the scan flush. The clock gates are skipped by
# read_liberty and come from tb/cfm_scan_icg.v.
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
# Netlist copies
# ------------------------------------------------------------------------------
# Taps, fill and decap have no model and are left out of the copies.
python3 - "$top_netlist" "$bank_netlist" "$out" > $out/netlists.log 2>&1 << 'END' \
  || fail "the netlists could not be copied (see $out/netlists.log)"
import sys
sys.path.insert(0, "scripts")
from scan_flush_chains import filter_netlist

top, bank, folder = sys.argv[1:]
for name, path in (("top", top), ("bank", bank)):
    removed = filter_netlist(path, f"{folder}/netlist_{name}.v")
    print(f"netlist {path}: {sum(removed.values())} physical-only instances left out")
END
cat $out/netlists.log

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------
# The bench reaches the design through its ports alone, so it builds on the
# netlists unchanged. Its separate bank, used by test=bank, is the bank's
# netlist as well.
bench="tb/cfm_tb_pkg.sv tb/cfm_bank_tb.sv tb/cfm_tb.sv"
verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  --top-module cfm_tb -Mdir $out/obj -Itb -o bench \
  $models $out/netlist_top.v $out/netlist_bank.v $bench > $out/verilator.log 2>&1 \
  || fail "verilator could not build the bench (see $out/verilator.log)"

# ------------------------------------------------------------------------------
# Latency run
# ------------------------------------------------------------------------------
# Registers and memories start from a random fill, as in sign-off's gate
# simulation, so that a flop which the reset leaves out shows up.
timeout $seconds $out/obj/bench +test=latency +verilator+rand+reset+2 +verilator+seed+1 > $log 2>&1
code=$?
grep -E "^(latency|FIGURE|run latency|ERROR|BENCH)" $log

[ $code -eq 0 ] || fail "simulation exited with $code (see $log)"
verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "${verdict:-no bench verdict} (see $log)"
echo "RESULT PASS netlist latency run: BENCH PASS, top $top_netlist, bank $bank_netlist"
