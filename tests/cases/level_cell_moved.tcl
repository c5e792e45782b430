# ============================================================================
# level_cell_moved.tcl  Moves one level 5 register into band S2
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_filter\.g_level\\?\[5\\?\]\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x 250000
    break
  }
}
