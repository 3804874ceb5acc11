#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# record_check.sh
# Runs one sign-off step and records its outcome
# ------------------------------------------------------------------------------
# record_check.sh SUMMARY NAME LOG COMMAND...   run, log and record one step
# record_check.sh SUMMARY                       print the summary, fail on a miss
set -uo pipefail

summary=$1
if [ $# -eq 1 ]; then
  [ -s "$summary" ] || { echo "no step was recorded in $summary"; exit 1; }
  cat "$summary"
  ! grep -q '^[^ ]* *FAIL' "$summary"
  exit
fi

name=$2
log=$3
shift 3
mkdir -p "$(dirname "$summary")" "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

# Own scripts end with RESULT lines and signoff with its verdict. For any
# other command the last line stands as the figure.
figure=$(grep -E '^(RESULT|SIGNOFF) ' "$log" | sed -E 's/^(RESULT (PASS|FAIL) |SIGNOFF )//' | paste -sd ';' -)
[ -n "$figure" ] || figure=$(grep -v '^\s*$' "$log" | tail -n 1)

verdict=PASS
if [ $status -ne 0 ] || grep -qE '^RESULT FAIL' "$log"; then
  verdict=FAIL
elif grep -qE '^SIGNOFF ' "$log" && ! grep -qE '^SIGNOFF PASS' "$log"; then
  verdict=FAIL
fi

printf '%-28s %s  %s\n' "$name" "$verdict" "${figure:-no output, see $log}" | tee -a "$summary"
[ $verdict = PASS ]
