# ============================================================================
# moved_macro.tcl  Moves the level 3 B macro 10 um north
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_level\\?\[3\\?\]\..*\.u_ram_b\.} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 10000}]
  }
}
