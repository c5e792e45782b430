# ============================================================================
# eco.tcl  Port and memory enable buffers on the routed layout
# ============================================================================

source flow/setup.tcl
read_db $build_dir/routed.odb
load_timing 1
set_routing_layers -signal Metal1-Metal5
run_hook settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set report_dir $build_dir/reports
file mkdir $report_dir

remove_fillers
global_route -start_incremental

# Existing cells stay where they are; only the new buffers are legalised.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

proc new_buffer {name master x y} {
  global block core
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port must meet buffers and nothing else, and repair left
# some ports on logic. A buffer is put at each port whose net reaches any
# other cell, constant ports included.
set port_master [$db findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getName] in {clk_core clk_link}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set bare 0
  foreach iterm $iterms {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  lassign [$bterm getFirstPinLocation] found x y
  set buffer [new_buffer port_buffer_$port_buffers $port_master $x $y]
  set outside [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  drop_wire $net
  $bterm disconnect
  $bterm connect $outside
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outside
  }
  incr port_buffers
}
puts "eco: $port_buffers port buffers added"

# ============================================================================
# Memory test enables
# ============================================================================

# bist_mode is held by case analysis, so repair times no slew on its tree,
# and the far SRAMs of each branch saw up to 1.74 ns at their A_BIST_EN
# (limit 1 ns). Each enable pin gets a buffer of its own below the macro.
set enable_master [$db findMaster sg13g2_buf_4]
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_BIST_EN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set y [expr {[[$inst getBBox] yMin] - 4 * $dbu}]
  set buffer [new_buffer bist_enable_buffer_$enable_buffers $enable_master $x $y]
  set local [odb::dbNet_create $block bist_enable_buffer_${enable_buffers}_net]
  drop_wire $net
  $pin disconnect
  $pin connect $local
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $local
  incr enable_buffers
}
puts "eco: $enable_buffers memory enable buffers added"

# ============================================================================
# Legalisation and routing
# ============================================================================

connect_supplies
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ============================================================================
# Extracted timing
# ============================================================================

save_stage eco

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_corner_spef $build_dir/eco.spef
report_stage eco
