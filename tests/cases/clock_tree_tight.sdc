# ============================================================================
# clock_tree_tight.sdc : clock-path slew limit that no tree can meet
# ============================================================================

# Read after the functional constraints, so it replaces their limit
set_max_transition -clock_path 10.0 [all_clocks]
