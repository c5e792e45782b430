# ============================================================================
# eco.tcl  Last timing and limit repairs on the routed layout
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

source flow/buffers.tcl

# ============================================================================
# Ports and memory enables left bare
# ============================================================================

# Placement builds these buffers, so none is expected here. A port that
# repair left on logic is buffered again.
set port_buffers   [buffer_ports]
set enable_buffers [buffer_memory_enables]
puts "eco: $port_buffers port buffers, $enable_buffers memory enable buffers added"

# ============================================================================
# Strength-1 drivers near their load limit
# ============================================================================

# The routed repair passed an sg13g2_inv_1 on 0.365 pF of wire, over the
# cell's 0.3 pF limit, where sign-off read a slew of 2.592 ns against
# 2.507 ns. A strength-1 inverter or buffer whose net, as extracted, carries
# over 90% of that limit is raised to strength 4 and its nets routed again.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco_start.spef
read_corner_spef $build_dir/eco_start.spef
set_scene func_slow
set raised_drivers 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(inv|buf)_1$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [get_property [get_nets [$net getName]] capacitance] <= 0.27} {
    continue
  }
  $inst swapMaster [$db findMaster sg13g2_${kind}_4]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set touched [$iterm getNet]
    if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL" && [$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  incr raised_drivers
}
puts "eco: $raised_drivers strength-1 drivers raised to strength 4"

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
if {$port_buffers + $enable_buffers + $raised_drivers > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ============================================================================
# Last repairs
# ============================================================================

# The routed stage repairs to zero slack on slow-corner extraction and
# stops where a round gains little. This round asks 50 ps more of setup
# and hold and takes any gain, because a rerun at another thread count
# read 20 ps short, and sign-off adds its own fill.
run_hook routed_repair [slow_rules $build_dir/rcx_slow.rules] 0.05 0.05 -all_gains

# ============================================================================
# Extracted timing
# ============================================================================

save_stage eco

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_corner_spef $build_dir/eco.spef
report_stage eco
