# ============================================================================
# scan.tcl  Swap every flop for its scan twin
# ============================================================================

source flow/setup.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan twins keep D, Q, Q_N, CLK and RESET_B, and add SCD and SCE. The
# swap must come before the grid, because scan replacement on a gridded IHP
# database crashes the tool.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} {
      lappend left [$inst getName]
    }
    continue
  }
  # Rebuilt rather than swapped, since odb swaps only between masters
  # with the same pins.
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if {[llength $left]} {
  error "scan: [llength $left] flops have no scan twin, first [lindex $left 0]"
}
puts "scan: swapped $swapped flops"

save_stage scan
