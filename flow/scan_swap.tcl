# ============================================================================
# scan_swap.tcl : replace DFFHQN flops by SDFH scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Shared tie for the scan inputs
# ----------------------------------------------------------------------------

# Every SI pin hangs on one tie-low net until the chains are stitched after
# global placement, which removes the tie again.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie        [odb::dbInst_create $block $tie_master scan_tie]
set tie_net    [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    continue
  }

  # Synchronizer flops stay plain and off the chains, so that no chain
  # passes a first stage that may go metastable.
  set name [$inst getName]
  if {[string match *u_sync* $name] || [string match u_reset_sync* $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name at $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]

  # The register keeps its name, which equivalence and the scan flush use
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops, $kept synchronizer flops kept plain"
