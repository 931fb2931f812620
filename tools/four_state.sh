#!/bin/sh
# ============================================================================
# four_state.sh : four-state reset simulation of the RTL or a netlist
# ============================================================================

set -eu

view=${1:?view rtl or netlist}
work=${2:?work folder}
bench=tests/four_state/four_state_tb.sv
gate_model=tests/scan/icg_model.v
sram_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v

fail() {
  echo "four state ($view): FAIL ($1)"
  exit 1
}

for file in "$bench" "$gate_model" "$sram_model"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
file_list=$work/files.f
log=$work/sim.log
rm -f "$file_list" "$log"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL instantiates kit cells too (clock gate, reset bypass)
python3 scripts/cell_models.py "$work/cells" > "$work/models.txt" || fail "cell models could not be built"
cat "$work/models.txt" > "$file_list"

case "$view" in
  rtl)
    python3 -c "import json; print('\n'.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))" >> "$file_list" \
      || fail "cannot read the RTL list from ${DESIGN_JSON:-design.json}"
    ;;
  netlist)
    netlist=${3:?netlist}
    [ -f "$netlist" ] || fail "missing $netlist"
    echo "$netlist" >> "$file_list"
    ;;
  *)
    fail "unknown view $view"
    ;;
esac

# The bench instantiates the block that the make include names
[ -n "${BLOCK:-}" ] || fail "BLOCK is not set"
echo "+define+BPE_DUT=$BLOCK" >> "$file_list"

echo "$gate_model" >> "$file_list"
echo "$sram_model" >> "$file_list"
echo "$bench"      >> "$file_list"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Registers start unknown, and the SRAM model's specify block is dropped.
status=0
timeout 1800 poppy sim -f "$file_list" --top four_state_tb --seed 1 -nospecify \
  --threads 2 --build-threads 2 > "$log" 2>&1 || status=$?

if [ "$status" -ne 0 ]; then
  grep -m 5 -iE "error|unknown" "$log" || tail -5 "$log"
  fail "simulator exited with $status, see $log"
fi
grep -q "^FOUR_STATE_PASS" "$log" || fail "no pass line in $log"

echo "four state ($view): PASS"
