#!/bin/sh
# ============================================================================
# eqcheck.sh : eqcheck run of one netlist against the RTL
# ============================================================================

# tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR plain|scan RTL_FILES..
set -eu

work=$1
netlist=$2
stages=$3
scan=$4
shift 4
rtl_files=$*
top=${SYNTH_TOP:-sorrel_bpe}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQ_THREADS:-4}
wall=${EQ_WALL_S:-1800}

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference, read with the design defines of the level as synthesis reads them
remove_port=""
if [ "$scan" = scan ]; then
  remove_port="--remove-port scan_out"
fi
defines=$(python3 scripts/block_design.py defines --design "${DESIGN_JSON:?DESIGN_JSON is not set}")
define_options=""
for define in $defines; do
  define_options="$define_options -D $define"
done
gatesyn ref --top "$top" $define_options \
  --lib "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/fakeram_256x128.lib" \
  $remove_port \
  --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" \
  $rtl_files > "$work/ref.log" 2>&1

# Candidate, with the scan outputs taken off after stitching
if [ "$scan" = scan ]; then
  python3 tools/drop_port.py scan_out "$netlist" "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Job
libs=""
for vt in L R SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
              OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
              SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs'$lib_dir/asap7sc7p5t_$name', "
  done
done
libs="$libs'$lib_dir/fakeram_256x128.lib'"

# An x of the RTL (a read past the end of a vector) may take any value in
# the netlist, as synthesis is free to choose it.
golden_x=free
if grep -q "^x " "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference holds x, so golden_x is dont_care"
fi

# With two clocks eqcheck cannot look for glitches on clocks and resets, so
# its control rule is off and the crossings are left to the sign-off check.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a pass: 2 is no answer, which can hide a real fault
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
exit ${status:-0}
