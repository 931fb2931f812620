#!/bin/sh
# ============================================================================
# reset_phase.sh : compute reset phase sweep in the simulator
# ============================================================================

set -eu

fail() {
  echo "RESET_PHASE FAIL: $1"
  exit 1
}

. "$(dirname "$0")/sim_run.sh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

work=${1:?work folder}
file_list=${2:?file list}
shift 2
run_sim "$work" "$file_list" reset_phase_tb 600 "$@"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

grep -E "^FAIL" "$log" | head -10 || true
summary=$(grep -E "^RESET_PHASE (PASS|FAIL)" "$log" | tail -1 || true)
[ -n "$summary" ] || fail "no summary line, simulator exited with $status, see $log"

if [ "$status" -ne 0 ]; then
  case "$summary" in
    "RESET_PHASE FAIL"*) echo "$summary"; exit 1 ;;
    *) fail "simulator exited with $status after a pass line, see $log" ;;
  esac
fi
case "$summary" in
  "RESET_PHASE PASS"*) ;;
  *) fail "failure summary with exit status 0, see $log" ;;
esac
if grep -qE "^FAIL|Assertion failed" "$log"; then
  fail "failure lines under a pass line, see $log"
fi

echo "$summary"
