# ============================================================================
# level_cell_moved.tcl  Moves one level 5 register into band S2
# ============================================================================

# The check reads LEF without Liberty, where no master is sequential, so a
# register is known by its clock pin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_filter\.g_level\\?\[5\\?\]\.} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lassign [$inst getLocation] x y
    $inst setLocation $x 250000
    break
  }
}
