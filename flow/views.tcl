# ============================================================================
# views.tcl : abstract LEF or one corner's timing model
# ============================================================================

source flow/corners.tcl

set layout_dir $::env(VIEW_LAYOUT_DIR)
set views_dir  $::env(VIEWS_DIR)
set view       $::env(VIEW)
set block      $::env(VIEW_BLOCK)
set_thread_count 4

# The views carry the block's name, which must be the routed design's own.
proc read_block {layout_dir block} {
  read_db $layout_dir/5_final.odb
  set design [[ord::get_db_block] getName]
  if {$design ne $block} {
    error "$layout_dir/5_final.odb holds $design, not $block"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_block $layout_dir $block
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner is loaded per session. With several corners loaded, every model
# gets the slow corner's clock to output delay.
read_corner_libraries $view
read_block $layout_dir $block
read_spef  $layout_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/views.sdc

write_timing_model -library_name ${block}_$view -cell_name $block \
  $views_dir/${block}_$view.lib
