# ============================================================================
# gate_copy_rewired.tcl  Gives one clock gate copy another enable
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [regexp {_\d+$} [$inst getName]]} {
    set gate [$inst findITerm GATE]
    set other [[$block findInst {u_core_reset.stage\[1\]$_DFF_PP1_}] findITerm Q]
    $gate disconnect
    $gate connect [$other getNet]
    break
  }
}
