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

# The bench instantiates the top module that the make include names, with
# the design defines and the clk period of the level's design description.
# The defines come before the RTL, so that they reach all of it.
[ -n "${TOP:-}" ] || fail "TOP is not set"
[ -n "${DESIGN_JSON:-}" ] || fail "DESIGN_JSON is not set"
echo "+define+BPE_DUT=$TOP" >> "$file_list"
defines=$(python3 scripts/block_design.py defines --design "$DESIGN_JSON") \
  || fail "cannot read the design defines from $DESIGN_JSON"
for define in $defines; do
  echo "+define+$define" >> "$file_list"
done
clk_half=$(python3 scripts/block_design.py clk_half_ps --design "$DESIGN_JSON") \
  || fail "cannot read the clk period from $DESIGN_JSON"
echo "+define+BPE_CLK_HALF_PS=$clk_half" >> "$file_list"

case "$view" in
  rtl)
    python3 -c "import json; print('\n'.join(json.load(open('$DESIGN_JSON'))['files']))" >> "$file_list" \
      || fail "cannot read the RTL list from $DESIGN_JSON"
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
