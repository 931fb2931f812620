#!/bin/sh
# ============================================================================
# reset_phase.sh : compute reset phase sweep in the simulator
# ============================================================================

set -eu

work=${1:?work folder}
file_list=${2:?file list}
shift 2

fail() {
  echo "RESET_PHASE FAIL: $1"
  exit 1
}

[ -f "$file_list" ] || fail "missing $file_list"
mkdir -p "$work"
log=$work/sim.log
rm -f "$log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Registers start unknown, and the SRAM model's specify block is dropped.
status=0
timeout 600 poppy sim -f "$file_list" --top reset_phase_tb --seed 1 -nospecify \
  --threads 2 --build-threads 2 "$@" > "$log" 2>&1 || status=$?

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
