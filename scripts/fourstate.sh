#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# fourstate.sh
# Four-state Icarus run of the top after reset
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus prints a "sorry" line for every constant select in an always_comb
# block; the process is only made sensitive to the whole vector.
iverilog -g2012 -o $out/fourstate.vvp -Irtl -s cfm_fourstate_tb \
  $files models/fakeram_256x128.v models/fakeram_256x64.v tb/cfm_fourstate_tb.sv \
  > $out/compile.log 2>&1 || { grep -v "sorry: constant selects" $out/compile.log; exit 1; }

vvp -n $out/fourstate.vvp "$@" > $out/run.log 2>&1 || true
tail -n 15 $out/run.log
grep -q "^FOURSTATE PASS" $out/run.log
