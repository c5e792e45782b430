# ============================================================================
# clock_tree_slow_leaf.tcl  Four delay cells ahead of one macro clock
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set macro  ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  error "clock_tree_slow_leaf: no macro"
}

set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$macro getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master slow_leaf_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block slow_leaf_clock_$stage]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "clock_tree_slow_leaf: [$macro getName]/A_CLK behind four delay cells"
