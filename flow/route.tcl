# ============================================================================
# route.tcl  Global route, repair, antennas, fill and detailed route
# ============================================================================

source flow/setup.tcl
read_db $build_dir/cts.odb
load_timing 1
set_routing_layers -signal Metal1-Metal5
run_hook settings

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================

# Metal2 is kept light because crowding it slows detailed routing most.
# Metal1 holds the cell pins and rails and takes signals only locally.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The centre channel carries every north-south net of the west field past
# the macro rows and holds no cells within them, so its upright layers keep
# their whole capacity, and nets that cross a row need not go round through
# the east area.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set column_a_east 1e12
set column_b_west 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + 100 * $dbu} {
    set column_a_east [expr {min($column_a_east, [$box xMax])}]
  } else {
    set column_b_west [expr {max($column_b_west, [$box xMin])}]
  }
}
set channel [list [expr {double($column_a_east) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($column_b_west) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
foreach layer {Metal2 Metal4} {
  set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.0
}

global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design {*}[run_hook repair_design_options]
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage repaired

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# ============================================================================
# Fill
# ============================================================================

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# A few nets of the level arithmetic join cells on both sides of a macro
# row and run round it through the channel, which only extraction prices
# right. Repair extracts at the slow corner's capacitance, where setup is
# judged, so the fast corner's hold reads a little late here and is checked
# again on corner parasitics in the final step. Hold is repaired to 50 ps,
# half the margin of run r12, whose sign-off hold slack was 65 ps.
run_hook routed_repair [corner_rules $build_dir/rcx_slow.rules slow] 0.05

save_stage routed
