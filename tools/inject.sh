#!/bin/sh
# ============================================================================
# inject.sh : holding set injection run in the simulator
# ============================================================================

set -eu

work=${1:?work folder}
file_list=${2:?file list}
shift 2

fail() {
  echo "inject (simulator): FAIL ($1)"
  exit 1
}

[ -f "$file_list" ] || fail "missing $file_list"
mkdir -p "$work"
log=$work/sim.log
rm -f "$log"

# Registers start unknown, and the SRAM model's specify block is dropped.
status=0
timeout 900 poppy sim -f "$file_list" --top bpe_inject_tb --seed 1 -nospecify \
  --threads 2 --build-threads 2 "$@" > "$log" 2>&1 || status=$?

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
