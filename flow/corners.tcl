# ============================================================================
# corners.tcl : cell and SRAM libraries of each timing corner
# ============================================================================

# The SRAM has a typical view only, so every corner reads the same one. The
# cell libraries come first, because the first library read sets the time
# unit (ps) and the SRAM view is written in ns.
proc corner_libraries {corner} {
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    lappend libraries \
      $library_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend libraries $library_dir/fakeram_256x128.lib
  return $libraries
}

proc read_corner_libraries {corner} {
  foreach library [corner_libraries $corner] {
    if {![file exists $library]} {
      error "library $library of corner $corner does not exist"
    }
    read_liberty $library
  }
}
