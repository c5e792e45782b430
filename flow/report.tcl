# ============================================================================
# report.tcl  Slack, area and congestion of the placed design
# ============================================================================

source flow/setup.tcl
read_db $build_dir/placed.odb
load_timing
set_routing_layers -signal Metal1-Metal5

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Timing at the slow corner
# ============================================================================

report_checks -scenes {func_slow shift_slow bist_slow} -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report_dir/placed_setup.rpt
report_checks -scenes {func_slow shift_slow bist_slow} -path_delay max -group_path_count 200 -format end \
  > $report_dir/placed_endpoints.rpt
report_worst_slack -max -digits 3 >  $report_dir/placed_slack.txt
report_tns         -max -digits 3 >> $report_dir/placed_slack.txt
report_worst_slack -min -digits 3 >> $report_dir/placed_slack.txt

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/placed_summary.txt w]
puts $summary [format "%-24s %10d"   instances $cells]
puts $summary [format "%-24s %10.0f" instance_area_um2 $cell_area]
puts $summary [format "%-24s %10.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]

# ============================================================================
# Congestion
# ============================================================================

set routable [check_routability -allow_congestion -report_file $report_dir/placed_congestion.rpt]
puts $summary [format "%-24s %10d" routable $routable]
close $summary
