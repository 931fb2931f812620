# ============================================================================
# placed_paths.tcl : worst setup path of each group after placement
# ============================================================================

# The groups are those of the routed layout's worst-path report, timed at the
# slow corner on the placement's wire estimate with ideal clocks, the
# constraints' uncertainty and derates, and the scan flops and clock gates in
# place.

source flow/settings.tcl
open_stage $layout_dir/2_place.odb
estimate_parasitics -placement

set report_dir $layout_dir/placed_paths
file mkdir $report_dir
set path_delay max
set out_file [open $report_dir/paths.tsv w]
set ::session_open 1
source scripts/worst_paths.tcl

report_worst_slack -max
report_tns
