# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of a stage DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
judge outline_ratio [expr {abs($ratio - 1.25) <= 0.01}] [format "core %.2f:1" $ratio]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$stage eq "floorplan"} {
  judge utilization [expr {abs($utilization - 62.0) <= 1.0}] [format "%.2f%% (62 +- 1)" $utilization]
} else {
  puts [format "INFO  %-28s %.2f%%" utilization $utilization]
}

# ============================================================================
# Macro rows
# ============================================================================

# Row order from north to south, with each row's macros and orientation.
set table {
  1 {4 a0 b0} R0
  2 {4 a1 b1} MX
  3 {3 a b}   R0
  4 {2 a b}   MX
  5 {5 a b}   R0
  6 {lb a b}  MX
  7 {6 a0 b0} R0
  8 {6 a1 b1} MX
}

proc macro_key {name} {
  if {[regexp {g_level\\?\[(\d+)\\?\]\..*\.u_ram_([ab]\d?)\.} $name -> level ram]} {
    return "$level $ram"
  }
  if {[regexp {u_lookback\.u_ram_([ab])\.} $name -> ram]} {
    return "lb $ram"
  }
  return ""
}

set found {}
foreach inst $macros {
  set key [macro_key [$inst getName]]
  if {$key ne ""} {
    dict set found $key $inst
  }
}
judge macro_count [expr {[dict size $found] == 16 && [llength $macros] == 16}] "[dict size $found] of 16 known"

set column_b_x [expr {$core_x0 + 784.48 + 60.0}]
set rows {}
foreach {row members orientation} $table {
  set level [lindex $members 0]
  set boxes {}
  foreach ram [lrange $members 1 end] {
    if {![dict exists $found "$level $ram"]} {
      judge row${row}_$ram 0 "level $level macro $ram missing"
      continue
    }
    set inst [dict get $found "$level $ram"]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set expected_x [expr {[string index $ram 0] eq "a" ? $core_x0 : $column_b_x}]
    set ok [expr {[$inst getOrient] eq $orientation && abs($x - $expected_x) <= 0.5}]
    judge row${row}_$level.$ram $ok [format "%s at x %.2f y %.2f" [$inst getOrient] $x [um [$box yMin]]]
    lappend boxes $box
  }
  if {[llength $boxes] == 2} {
    lassign $boxes box_a box_b
    judge row${row}_aligned [expr {[$box_a yMin] == [$box_b yMin]}] "A and B on one row"
    lappend rows [list $row [um [$box_a yMin]] [um [$box_a yMax]]]
  }
}

# Rows stack from north to south without overlap, row 1 at the north core
# edge, row 8 at the south edge, rows 2-3 and 6-7 stacked with the 2 um
# gap of the well rule, rounded up to whole 0.42 um tracks.
if {[llength $rows] == 8} {
  set ordered 1
  for {set index 1} {$index < 8} {incr index} {
    if {[lindex $rows $index 2] > [lindex $rows [expr {$index - 1}] 1] + 1e-6} {
      set ordered 0
    }
  }
  judge row_order $ordered "rows 1 to 8 from north to south, no overlap"
  judge row1_north_edge [expr {$core_y1 - [lindex $rows 0 2] <= 0.42}] "row 1 at the north core edge"
  judge row8_south_edge [expr {[lindex $rows 7 1] - $core_y0 <= 0.42}] "row 8 at the south core edge"
  foreach {upper lower} {1 2 5 6} {
    set gap [expr {[lindex $rows $upper 1] - [lindex $rows $lower 2]}]
    judge rows_[expr {$upper + 1}]_[expr {$lower + 1}]_stacked [expr {$gap >= 2.0 - 1e-6 && $gap <= 2.42 + 1e-6}] \
      [format "gap below row %d %.2f um" [expr {$upper + 1}] $gap]
  }
  set band_c_y0 [lindex $rows 4 2]
  set band_c_y1 [lindex $rows 3 1]
} else {
  set band_c_y0 $core_y0
  set band_c_y1 $core_y1
}

# ============================================================================
# Keep-out and channel
# ============================================================================

set keep_x0 [expr {0.4 * $die_width - 100.0}]
set keep_x1 [expr {0.4 * $die_width + 100.0}]
set keep_y0 [expr {$die_height / 2 - 100.0}]
set keep_y1 [expr {$die_height / 2 + 100.0}]
judge keepout_in_band_c [expr {$keep_y0 - $band_c_y0 >= 59.0 && $band_c_y1 - $keep_y1 >= 59.0}] \
  [format "%.1f um below, %.1f um above" [expr {$keep_y0 - $band_c_y0}] [expr {$band_c_y1 - $keep_y1}]]

proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}
}

set inside {}
set in_channel {}
set channel_x0 [expr {$core_x0 + 784.48}]
set channel_x1 $column_b_x
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend inside [$inst getName]
  }
  foreach row $rows {
    # A cell row may reach one track into a raised macro row's span.
    if {![[$inst getMaster] isBlock] && [overlaps $box $channel_x0 [expr {[lindex $row 1] + 0.5}] $channel_x1 [expr {[lindex $row 2] - 0.5}]]} {
      lappend in_channel [$inst getName]
    }
  }
}
judge keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside"
judge channel_cells [expr {[llength $in_channel] == 0}] "[llength $in_channel] cells in the channel beside macros"

set low_layers {Metal1 Metal2 Metal3 Metal4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [lmap layer [$via getBoxes] { [$layer getTechLayer] getName }]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      set low [llength [lmap layer $layers { if {$layer in $low_layers} { set layer } else continue }]]
      if {$low && [overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
      }
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps $box [expr {$keep_x0 + 1}] [expr {$keep_y0 + 1}] [expr {$keep_x1 - 1}] [expr {$keep_y1 - 1}]]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
judge keepout_supply_wires [expr {$shapes == 0}] "$shapes Metal1-4 supply shapes inside"
judge keepout_blockages [expr {[lsort -unique $obstructed] eq $low_layers}] "routing blockages on [lsort -unique $obstructed]"

# ============================================================================
# Pins
# ============================================================================

set east_x [expr {$column_b_x + 784.48}]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    judge pin_$name 0 "not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$x < 1.0} {
    set side west
  } elseif {$x > $die_width - 1.0} {
    set side east
  } elseif {$y < 1.0} {
    set side south
  } elseif {$y > $die_height - 1.0} {
    set side north
  } else {
    set side inside
  }
  if {[regexp {^(s_in_|clk_core$|rst_core_n$)} $name]} {
    set ok [expr {$side eq "west" && $y >= $band_c_y0 && $y <= $band_c_y1}]
  } elseif {[regexp {^(lnk_|clk_link$|rst_link_n$)} $name]} {
    set ok [expr {$side eq "north" && $x >= $east_x}]
  } elseif {[regexp {^(trip|evt_)} $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {[regexp {^(ts_in|test_mode$|scan_|bist_)} $name]} {
    set ok [expr {$side eq "south" && $x >= $east_x}]
  } else {
    set ok 0
  }
  if {!$ok} {
    judge pin_$name 0 [format "%s at %.1f %.1f" $side $x $y]
  }
  dict incr sides $side
}
judge pin_sides 1 $sides

set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set north 0
  set south 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {[um [$box yMin]] > $die_height / 2} {
          incr north
        } else {
          incr south
        }
      }
    }
  }
  if {$stage eq "placed"} {
    judge supply_pins_$name [expr {$north == 3 && $south == 2}] "$north north, $south south on TopMetal2"
  }
}

# ============================================================================
# Scan chains
# ============================================================================

set first_stages {*.u_sync_*.stage* *.u_bridge.stage\[0\]* *.u_port_reset.stage\[0\]* u_core_reset.stage\[0\]*}

# Clock ports that reach a register, through buffers, clock gates and the
# link clock mux; a chain that ends on a clk_link register crosses into
# the clk_core timing of scan_out.
proc clock_ports {inst} {
  set ports {}
  set queue [list [[$inst findITerm CLK] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A0 A1 CLK}} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}
# The next scan flop and whether the scan output is reached from a net,
# through the buffers and inverters that repair may have put in between.
proc next_in_chain {net port} {
  set queue [list $net]
  set seen {}
  set reached 0
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        set reached 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst 0]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list "" $reached]
}

if {$stage eq "placed"} {
  set lengths {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    set count 0
    set reached_out 0
    while {$count <= $scan_flops} {
      lassign [next_in_chain $net "scan_out\[$chain\]"] next reached_out
      if {$next eq ""} {
        break
      }
      set last $next
      incr count
      set net [[$next findITerm Q] getNet]
    }
    set ends_ok [expr {$last ne "" && $reached_out && ($last eq "" || "clk_link" ni [clock_ports $last])}]
    foreach pattern $first_stages {
      if {$last ne "" && [string match $pattern [$last getName]]} {
        set ends_ok 0
      }
    }
    judge chain_$chain $ends_ok "$count flops"
    lappend lengths $count
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge chains_balanced [expr {$spread <= 1}] "lengths $lengths"
  judge chains_complete [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] \
    "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}

# ============================================================================
# Level bands
# ============================================================================

# Each filter level's named cells stand in the band that its macros' pin
# edges face, west of the east area, within one cell row of its edges.
proc pin_side_span {inst} {
  global macros core_y0 core_y1
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [um [$box yMax]]
    set y1 $core_y1
    foreach other $macros {
      if {[um [[$other getBBox] yMin]] >= $y0} {
        set y1 [expr {min($y1, [um [[$other getBBox] yMin]])}]
      }
    }
  } else {
    set y0 $core_y0
    set y1 [um [$box yMin]]
    foreach other $macros {
      if {[um [[$other getBBox] yMax]] <= $y1} {
        set y0 [expr {max($y0, [um [[$other getBBox] yMax]])}]
      }
    }
  }
  return [list $y0 $y1]
}

if {$stage eq "placed" && [info exists ::env(CHECK_LEVELS)]} {
  set band_east [expr {$east_x + 40.0 + 3.78}]
  set bands {}
  dict for {key inst} $found {
    lassign $key level
    if {[string is integer $level]} {
      dict set bands $level [pin_side_span $inst]
    }
  }
  set outside {}
  set counted {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^u_filter\.g_level\\?\[(\d+)\\?\]\.} [$inst getName] -> level]} {
      continue
    }
    if {![dict exists $bands $level]} {
      continue
    }
    dict incr counted $level
    lassign [dict get $bands $level] y0 y1
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$y < $y0 - 3.78 || $y > $y1 + 3.78 || $x > $band_east} {
      dict incr outside $level
    }
  }
  foreach level [lsort -integer [dict keys $bands]] {
    set missed [expr {[dict exists $outside $level] ? [dict get $outside $level] : 0}]
    set total  [expr {[dict exists $counted $level] ? [dict get $counted $level] : 0}]
    lassign [dict get $bands $level] y0 y1
    judge level_${level}_band [expr {$total > 0 && $missed == 0}] \
      [format "%d of %d named cells outside y %.1f to %.1f, x below %.1f" $missed $total $y0 $y1 $band_east]
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set settings 0
set layers_ok 1
foreach script [glob flow/*.tcl] {
  set channel [open $script r]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers\s+-signal\s+(\w+)-(\w+)} $line -> bottom top]} {
      incr settings
      if {$bottom ni $allowed || $top ni $allowed} {
        set layers_ok 0
      }
    }
  }
  close $channel
}
judge signal_layers [expr {$settings > 0 && $layers_ok}] "$settings settings within Metal1-Metal5"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
