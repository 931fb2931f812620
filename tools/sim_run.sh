# ============================================================================
# sim_run.sh : one run of an own testbench in the simulator
# ============================================================================

# Sourced by the run scripts, which define fail first. run_sim WORK FILE_LIST
# TOP SECONDS [PLUSARGS..] leaves the log in WORK/sim.log, its path in log
# and the simulator's exit status in status.
run_sim() {
  work=$1
  file_list=$2
  top=$3
  seconds=$4
  shift 4

  [ -f "$file_list" ] || fail "missing $file_list"
  mkdir -p "$work"
  log=$work/sim.log
  rm -f "$log"

  # Registers start unknown, and the SRAM model's specify block is dropped.
  status=0
  timeout "$seconds" poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify \
    --threads 2 --build-threads 2 "$@" > "$log" 2>&1 || status=$?
}

# judge_summary PREFIX passes on a last line "PREFIX PASS..." with exit status
# 0 and no failure line in the log, and prints the summary line.
judge_summary() {
  prefix=$1

  grep -E "^FAIL" "$log" | head -10 || true
  summary=$(grep -E "^$prefix (PASS|FAIL)" "$log" | tail -1 || true)
  [ -n "$summary" ] || fail "no summary line, simulator exited with $status, see $log"

  if [ "$status" -ne 0 ]; then
    case "$summary" in
      "$prefix FAIL"*) echo "$summary"; exit 1 ;;
      *) fail "simulator exited with $status after a pass line, see $log" ;;
    esac
  fi
  case "$summary" in
    "$prefix PASS"*) ;;
    *) fail "failure summary with exit status 0, see $log" ;;
  esac
  if grep -qE "^FAIL|Assertion failed" "$log"; then
    fail "failure lines under a pass line, see $log"
  fi

  echo "$summary"
}
