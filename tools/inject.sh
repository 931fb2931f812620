#!/bin/sh
# ============================================================================
# inject.sh : holding set injection run in the simulator
# ============================================================================

set -eu

fail() {
  echo "inject (simulator): FAIL ($1)"
  exit 1
}

. "$(dirname "$0")/sim_run.sh"

work=${1:?work folder}
file_list=${2:?file list}
shift 2
run_sim "$work" "$file_list" bpe_inject_tb 900 "$@"

grep -E "^(FAIL|RESULT)" "$log" | head -20 || true
if [ "$status" -ne 0 ]; then
  grep -m 5 -iE "error" "$log" || tail -5 "$log"
  fail "simulator exited with $status, see $log"
fi
grep -qx "BENCH PASS" "$log" || fail "no BENCH PASS in $log"
if grep -qE "FAIL|Assertion failed" "$log"; then
  fail "failure lines in $log"
fi

echo "inject (simulator): PASS"
