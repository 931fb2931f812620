# ============================================================================
# views.tcl : abstract LEF or one corner's timing model
# ============================================================================

source flow/corners.tcl

set layout_dir $::env(VIEW_LAYOUT_DIR)
set views_dir  $::env(VIEWS_DIR)
set view       $::env(VIEW)
set_thread_count 4

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $layout_dir/5_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/sorrel_bpe.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner is loaded per session. With several corners loaded, every model
# gets the slow corner's clock to output delay.
read_corner_libraries $view
read_db   $layout_dir/5_final.odb
read_spef $layout_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/views.sdc

write_timing_model -library_name sorrel_bpe_$view -cell_name sorrel_bpe \
  $views_dir/sorrel_bpe_$view.lib
