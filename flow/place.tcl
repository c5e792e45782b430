# ============================================================================
# place.tcl  Global placement, scan stitching and legalisation
# ============================================================================

source flow/setup.tcl
read_db $build_dir/grid.odb
load_timing
set_routing_layers -signal Metal1-Metal5
run_hook settings

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Level bands
# ============================================================================

# Each filter level is held in the band that its macros' pin edges face,
# during global placement only. The placer's wire model does not see that
# a macro row stops every wire below Metal5, so a free placement split the
# pipelines of levels 3 and 5 across the macro row beside their bands and
# pushed level 6 east, where other logic had taken the room.
#
# The placer keeps every other cell out of a region. A level's group is
# therefore its named cells, its pending coefficients and the logic cones
# that end on them alone, and its region is a stripe along the macros' pin
# edge, west of the macro columns' east edge, only as tall as that logic
# needs at the stripe density. The rest of each band stays free. Regions
# and groups are removed after global placement, so that repair buffers and
# legalisation are not held to them.
set band_density 0.65

# Cells that end a cone: registers, latches, clock gates and macros
proc is_cone_end {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach name {CLK GATE} {
    if {[$master findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Level of a named cell: u_filter.g_level[N].* or its pending coefficients
proc band_level {name} {
  if {[regexp {^u_filter\.g_(?:level|pending)\\?\[(\d+)\\?\]\.} $name -> level]} {
    return $level
  }
  return ""
}

proc level_bands {} {
  global band_density
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set macros {}
  set east_x [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set east_x [expr {max($east_x, [[$inst getBBox] xMax])}]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_x0 [$core xMin]
  set band_x1 [expr {$band_x0 + (($east_x - $band_x0) / $site_width) * $site_width}]

  # Band of each level, from the pin edge of its macros to the next macro
  # row or the core edge, and the edges of the band where its macros stand
  set bands {}
  set sides {}
  foreach inst $macros {
    set level [band_level [$inst getName]]
    if {$level eq "" || ![string match u_filter.g_level* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set side south
      set y0 [$box yMax]
      set y1 [$core yMax]
      foreach other $macros {
        set other_y0 [[$other getBBox] yMin]
        if {$other_y0 >= $y0} {
          set y1 [expr {min($y1, $other_y0)}]
        }
      }
    } else {
      set side north
      set y0 [$core yMin]
      set y1 [$box yMin]
      foreach other $macros {
        set other_y1 [[$other getBBox] yMax]
        if {$other_y1 <= $y1} {
          set y0 [expr {max($y0, $other_y1)}]
        }
      }
    }
    if {[dict exists $bands $level] && [dict get $bands $level] ne [list $y0 $y1]} {
      error "place: the macros of level $level face different bands"
    }
    dict set bands $level [list $y0 $y1]
    dict lappend sides $level $side
  }
  set ::level_spans $bands
  set ::level_band_x1 $band_x1

  # Named cells, then the cones that end on them: every cell from which an
  # input of a level's cell is reached through logic alone. A cell reached
  # from two levels stays free.
  set owner {}
  set queue {}
  foreach inst [$block getInsts] {
    set level [band_level [$inst getName]]
    if {$level eq "" || [[$inst getMaster] isBlock] || ![dict exists $bands $level]} {
      continue
    }
    dict set owner $inst $level
    lappend queue $inst $level
  }
  set named [dict size $owner]
  set shared {}
  while {[llength $queue]} {
    set queue [lassign $queue inst level]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [[$iterm getMTerm] getName] in {CLK GATE SCD SCE RESET_B}} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        if {[dict exists $shared $driver] || [is_cone_end $driver]} {
          continue
        }
        if {[dict exists $owner $driver]} {
          if {[dict get $owner $driver] != $level} {
            dict unset owner $driver
            dict set shared $driver 1
          }
          continue
        }
        dict set owner $driver $level
        lappend queue $driver $level
      }
    }
  }

  # Area of each level's group
  set area {}
  set members {}
  dict for {inst level} $owner {
    set master [$inst getMaster]
    dict set area $level [expr {([dict exists $area $level] ? [dict get $area $level] : 0.0) \
      + double([$master getWidth]) * [$master getHeight]}]
    dict lappend members $level $inst
  }

  # Stripes: a level whose macros stand on one edge of its band takes a
  # stripe along that edge, so that two levels facing one band from either
  # edge leave the middle free; a level with macros on both edges is
  # centred in its band.
  set width [expr {$band_x1 - $band_x0}]
  foreach level [lsort -integer [dict keys $bands]] {
    lassign [dict get $bands $level] y0 y1
    set height [expr {[dict get $area $level] / $band_density / $width}]
    set height [expr {min($y1 - $y0, int(ceil($height / $row_height)) * $row_height)}]
    set level_sides [lsort -unique [dict get $sides $level]]
    if {$level_sides eq "south"} {
      set stripe [list $y0 [expr {$y0 + $height}]]
    } elseif {$level_sides eq "north"} {
      set stripe [list [expr {$y1 - $height}] $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      set stripe_y0 [expr {$y0 + (($middle - $height / 2 - $y0) / $row_height) * $row_height}]
      set stripe [list $stripe_y0 [expr {$stripe_y0 + $height}]]
    }
    lassign $stripe stripe_y0 stripe_y1
    set region [odb::dbRegion_create $block band_level_$level]
    odb::dbBox_create $region $band_x0 $stripe_y0 $band_x1 $stripe_y1
    set group [odb::dbGroup_create $region band_level_$level]
    foreach inst [dict get $members $level] {
      $group addInst $inst
    }
    set cells [llength [dict get $members $level]]
    puts [format "place: level %d band y %.2f to %.2f, stripe y %.2f to %.2f, x %.2f to %.2f, %d cells of %.0f um2" \
      $level [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($stripe_y0) / $dbu}] \
      [expr {double($stripe_y1) / $dbu}] [expr {double($band_x0) / $dbu}] [expr {double($band_x1) / $dbu}] \
      $cells [expr {[dict get $area $level] / $dbu / $dbu}]]
  }
  puts "place: $named named and pending cells and [expr {[dict size $owner] - $named}] cone cells in level groups, [dict size $shared] shared cells free"
}

# Regions and groups go once the cells are spread
proc release_level_bands {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[string match band_level_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match band_level_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
}

level_bands

# ============================================================================
# Global placement
# ============================================================================

# Synthesis buffers go before placement: repair buffers the nets again
# for the fanout limit and for slew and load on placed wires. Buffers at
# ports stay, for the scan outputs' ties are taken out with theirs below.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
      && ![llength [[[$inst findITerm X] getNet] getBTerms]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "place: [llength $synthesis_buffers] synthesis buffers removed"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# Timing-driven placement weights nets by slack but keeps none of the
# repairs that it runs while cells are still spreading. Kept, they put
# 18,319 single-strength buffers and inverters on wires as estimated at an
# overflow of 0.32 in run r12; repair below buffers the settled wires.
global_placement -timing_driven -density 0.70 -keep_resize_below_overflow 0
release_level_bands

# ============================================================================
# Scan stitching
# ============================================================================

# Eight chains, cut from one serpentine order over the die so that each
# chain stays local and the lengths differ by one flop at most.
set chains 8
set stripe [expr {round(60.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set order [lmap flop $flops { lindex $flop 2 }]

# A chain must not end on the first stage of a synchroniser, where the
# crossing check would see scan data enter the other domain's sampler, nor
# on a register that clk_link can clock, since scan_out is timed on
# clk_core (run r08 ended chain 7 on a link receive register).
set first_stages {*.u_sync_*.stage* *.u_bridge.stage\[0\]* *.u_port_reset.stage\[0\]* u_core_reset.stage\[0\]*}

# Clock ports that reach a register, through buffers, clock gates and the
# link clock mux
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

proc is_first_stage {inst} {
  global first_stages
  foreach pattern $first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return [expr {"clk_link" in [clock_ports $inst]}]
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  if {[is_first_stage [lindex $members end]]} {
    for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $members $index]]} {
        break
      }
    }
    set last [lindex $members end]
    set members [lreplace $members end end [lindex $members $index]]
    set members [lreplace $members $index $index $last]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The scan output leaves straight from the last flop: the tie and buffer
  # that held it low until now are removed.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    set source [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
      odb::dbNet_destroy $source
    }
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  puts "scan: chain $chain has $length flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

set chain_channel [open $build_dir/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set count 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr count
    set net [[$next findITerm Q] getNet]
  }
  puts $chain_channel [format "chain %d %6d" $chain $count]
}
close $chain_channel

# ============================================================================
# Port and memory enable buffers
# ============================================================================

# Built here, before repair, so that they are legalised beside their pins
# and repair sizes what they drive. Repair must not take them out, as it
# took 14 of the 16 enable buffers, whose nets case analysis holds still.
source flow/buffers.tcl
set port_buffers   [buffer_ports]
set enable_buffers [buffer_memory_enables]
puts "place: $port_buffers port buffers, $enable_buffers memory enable buffers"
set_dont_touch [get_cells {port_buffer_* bist_enable_buffer_*}]

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
repair_design {*}[run_hook repair_design_options]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# ============================================================================
# Named level cells back into their bands
# ============================================================================

# Repair and legalisation run after the bands are released, and in run r13
# they left one level-2 and three level-3 registers beside the macro rows,
# up to 30 um outside their band. A named cell whose centre lies outside
# its band, or more than 40 um east of the macro column, is moved to the
# nearest place inside it, a row or more in from the band's edge, and
# legalised again. Cells along the column's east edge stay where they are.
set ::level_east_reach [expr {40 * $dbu}]
proc level_cells_outside {} {
  set block [ord::get_db_block]
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
        || ![regexp {^u_filter\.g_level\\?\[(\d+)\\?\]\.} [$inst getName] -> level]
        || ![dict exists $::level_spans $level]} {
      continue
    }
    lassign [dict get $::level_spans $level] y0 y1
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $y0 || $y > $y1 || [$box xMin] > $::level_band_x1 + $::level_east_reach} {
      lappend outside $inst $level
    }
  }
  return $outside
}

proc return_level_cells {depth} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set outside [level_cells_outside]
  foreach {inst level} $outside {
    lassign [dict get $::level_spans $level] y0 y1
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set low  [expr {$y0 + $depth * $row_height}]
    set high [expr {$y1 - $depth * $row_height - [$master getHeight]}]
    set y [expr {min(max($y, $low), $high)}]
    set y [expr {$core_y0 + (($y - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    set x [expr {min($x, $::level_band_x1 + $::level_east_reach - [$master getWidth])}]
    puts [format "place: level %d cell %s moved into its band" $level [$inst getName]]
    $inst setLocation $x $y
  }
  return [expr {[llength $outside] / 2}]
}

# Legalisation can push a moved cell out again where the band's edge is
# full; such a cell is moved deeper into the band in the next round.
foreach depth {1 4 10 20} {
  set moved [return_level_cells $depth]
  if {!$moved} {
    break
  }
  detailed_placement
  set left [expr {[llength [level_cells_outside]] / 2}]
  puts "place: $moved named level cells moved $depth rows into their bands, $left outside after legalisation"
}
check_placement

save_stage placed
