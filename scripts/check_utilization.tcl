# ============================================================================
# check_utilization.tcl  Core utilization of a floorplan or placement
# ============================================================================
#
# openroad -exit scripts/check_utilization.tcl, with UTIL_DEF and, to apply
# an edit first, UTIL_EDIT.

set target 62.0
set window 1.0

foreach name {UTIL_DEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  check_utilization: $name is not set or missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
}
read_def $::env(UTIL_DEF)
if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
  source $::env(UTIL_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Areas
# ============================================================================

# Fill and decap cells go in after placement and are not counted.
set area(cells)  0.0
set area(taps)   0.0
set area(macros) 0.0
set count(cells)  0
set count(taps)   0
set count(macros) 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    incr skipped
    continue
  }
  if {[$master isBlock]} {
    set group macros
  } elseif {$type eq "CORE_WELLTAP" || [string match *tap* $name]} {
    set group taps
  } else {
    set group cells
  }
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($group)
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  puts "FAIL  check_utilization: no core area in $::env(UTIL_DEF)"
  exit 1
}
if {$count(cells) == 0 || $count(macros) == 0} {
  puts "FAIL  check_utilization: $count(cells) cells and $count(macros) macros in $::env(UTIL_DEF)"
  exit 1
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

puts "check_utilization: $::env(UTIL_DEF)"
puts [format "  %-12s %8d  %14.1f um2" cells  $count(cells)  $area(cells)]
puts [format "  %-12s %8d  %14.1f um2" taps   $count(taps)   $area(taps)]
puts [format "  %-12s %8d  %14.1f um2" macros $count(macros) $area(macros)]
puts [format "  %-12s %8s  %14.1f um2  (%.2f x %.2f um)" core "" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  %-12s %8d" "not counted" $skipped]
puts [format "  %-12s %8s  %14.2f %%" utilization "" $utilization]

if {abs($utilization - $target) > $window} {
  puts [format "check_utilization: FAIL %.2f%% is outside %.0f to %.0f%%" \
    $utilization [expr {$target - $window}] [expr {$target + $window}]]
  exit 1
}
puts [format "check_utilization: PASS %.2f%% within %.0f to %.0f%%" \
  $utilization [expr {$target - $window}] [expr {$target + $window}]]
