# ============================================================================
# cts.tcl  Clock trunk, leaf trees and timing repair
# ============================================================================

source flow/setup.tcl
read_db $build_dir/placed.odb
load_timing
set_routing_layers -signal Metal1-Metal5
run_hook settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ============================================================================
# Macro columns and bands
# ============================================================================

set rows {}
set column_a_east 1e9
set column_b_west 0
set column_b_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend rows [list [um [$box yMin]] [um [$box yMax]]]
  if {[um [$box xMin]] < 100} {
    set column_a_east [expr {min($column_a_east, [um [$box xMax]])}]
  } else {
    set column_b_west [expr {max($column_b_west, [um [$box xMin]])}]
    set column_b_east [expr {max($column_b_east, [um [$box xMax]])}]
  }
}
set rows [lsort -real -index 0 -unique $rows]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

# Bands are the gaps between macro rows, south to north: S2, S1, C, N1, N2.
set bands {}
set previous_top $core_y0
foreach row $rows {
  lassign $row row_bottom row_top
  if {$row_bottom - $previous_top > 20.0} {
    lappend bands [list $previous_top $row_bottom]
  }
  set previous_top [expr {max($previous_top, $row_top)}]
}
if {[llength $bands] != 5} {
  error "cts: found [llength $bands] bands between the macro rows, expected 5"
}
set band_names {S2 S1 C N1 N2}
foreach name $band_names band $bands {
  lassign $band y0 y1
  set band_y($name) [expr {($y0 + $y1) / 2}]
  set band_range($name) $band
}

set channel_x   [expr {($column_a_east + $column_b_west) / 2}]
set column_a_x  [expr {($core_x0 + $column_a_east) / 2}]
set column_b_x  [expr {($column_b_west + $column_b_east) / 2}]
set east_x0     $column_b_east
set east_x      [expr {($east_x0 + $core_x1) / 2}]
set east_width  [expr {$core_x1 - $east_x0}]

# Keep-out of the monitor, the one hard blockage in band C
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] > $column_b_west && [um [$box xMax]] < $column_b_east} {
    set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

puts [format "cts: channel x %.1f, columns %.1f and %.1f, east area from %.1f" \
  $channel_x $column_a_x $column_b_x $east_x0]
foreach name $band_names {
  puts [format "cts: band %-2s y %.1f to %.1f" $name {*}$band_range($name)]
}

# ============================================================================
# Trunk
# ============================================================================

# Trunk cells are placed by hand and kept from later sizing. The channel
# blockages stop at the bands, so the channel nodes stand in band rows.
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master   [$db findMaster sg13g2_buf_8]
set trunk_cells {}

proc trunk_buffer {name master x y input} {
  global block dbu trunk_cells
  set inst [odb::dbInst_create $block $master clk_trunk_$name]
  set output [odb::dbNet_create $block clk_trunk_${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $output
}

set port_net [[$block findBTerm clk_core] getNet]
set old_sinks [$port_net getITerms]
set pin_y [um [lindex [[$block findBTerm clk_core] getFirstPinLocation] 2]]

set y_c $band_y(C)
set root  [trunk_buffer root  $trunk_master [expr {$core_x0 + 10}] $pin_y $port_net]
set west  [trunk_buffer west  $trunk_master $column_a_x $y_c $root]
set hub   [trunk_buffer hub   $trunk_master $channel_x  $y_c $west]

# Channel north and south
set north_1 [trunk_buffer north_1 $trunk_master $channel_x $band_y(N1) $hub]
set north_2 [trunk_buffer north_2 $trunk_master $channel_x $band_y(N2) $north_1]
set south_1 [trunk_buffer south_1 $trunk_master $channel_x $band_y(S1) $hub]
set south_2 [trunk_buffer south_2 $trunk_master $channel_x $band_y(S2) $south_1]
set channel_node(C)  $hub
set channel_node(N1) $north_1
set channel_node(N2) $north_2
set channel_node(S1) $south_1
set channel_node(S2) $south_2

# East along band C, clear of the keep-out, then north and south in the
# east area
set keepout_east [expr {[llength $keepout] ? [lindex $keepout 2] + 20.0 : $column_b_x}]
set east_c [trunk_buffer east_c $trunk_master [expr {max($column_b_x, $keepout_east)}] $y_c $hub]
set east_hub [trunk_buffer east_hub $trunk_master $east_x $y_c $east_c]

set east_rows 6
set east_pitch [expr {($core_y1 - $core_y0) / $east_rows}]
set east_row_y {}
for {set row 0} {$row < $east_rows} {incr row} {
  lappend east_row_y [expr {$core_y0 + ($row + 0.5) * $east_pitch}]
}
set east_spine(2) [trunk_buffer east_2 $trunk_master $east_x [lindex $east_row_y 2] $east_hub]
set east_spine(3) [trunk_buffer east_3 $trunk_master $east_x [lindex $east_row_y 3] $east_hub]
set east_spine(1) [trunk_buffer east_1 $trunk_master $east_x [lindex $east_row_y 1] $east_spine(2)]
set east_spine(4) [trunk_buffer east_4 $trunk_master $east_x [lindex $east_row_y 4] $east_spine(3)]
set east_spine(0) [trunk_buffer east_0 $trunk_master $east_x [lindex $east_row_y 0] $east_spine(1)]
set east_spine(5) [trunk_buffer east_5 $trunk_master $east_x [lindex $east_row_y 5] $east_spine(4)]

# ============================================================================
# Taps
# ============================================================================

# Four taps along each band, two over each macro column, and three across
# each east row. In band C the column B taps stand east of the keep-out.
set taps {}
foreach name $band_names {
  set quarter [expr {($column_a_east - $core_x0) / 4}]
  set xs [list [expr {$core_x0 + $quarter}] [expr {$core_x0 + 3 * $quarter}] \
    [expr {$column_b_west + $quarter}] [expr {$column_b_west + 3 * $quarter}]]
  if {$name eq "C" && [llength $keepout]} {
    lset xs 2 [expr {[lindex $keepout 2] + 30.0}]
    lset xs 3 [expr {([lindex $keepout 2] + $column_b_east) / 2 + 60.0}]
  }
  set index 0
  foreach x $xs {
    set net [trunk_buffer ${name}_$index $tap_master $x $band_y($name) $channel_node($name)]
    lappend taps [list $net band $name $x $band_y($name)]
    incr index
  }
}
for {set row 0} {$row < $east_rows} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$east_x0 + ($column + 0.5) * $east_width / 3}]
    set y [lindex $east_row_y $row]
    set net [trunk_buffer east_${row}_$column $tap_master $x $y $east_spine($row)]
    lappend taps [list $net east {} $x $y]
  }
}

# ============================================================================
# Sinks onto taps
# ============================================================================

# A sink west of the east area goes to a tap of its own band (the macro
# rows leave no way north or south), the nearest one along x. East sinks
# go to the nearest east tap.
proc band_of {y} {
  global band_names band_range
  set best ""
  set best_distance 1e9
  foreach name $band_names {
    lassign $band_range($name) y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_tap {x y} {
  global taps east_x0
  set region [expr {$x > $east_x0 ? "east" : "band"}]
  set band [expr {$region eq "band" ? [band_of $y] : ""}]
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_region tap_band tap_x tap_y
    if {$tap_region ne $region || $tap_band ne $band} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# The test clock mux takes clk_core from the east spine one node short of
# its north end, ahead of the taps, so that in shift mode the link domain,
# which has its own tree behind the mux, arrives with the core registers.
set link_mux [$block findInst u_link_clock_mux.u_cell]
foreach iterm $old_sinks {
  if {[lsearch -exact $trunk_cells [$iterm getInst]] >= 0} {
    continue
  }
  if {[$iterm getInst] eq $link_mux} {
    set tap $east_spine(4)
  } else {
    set tap [nearest_tap {*}[pin_location $iterm]]
  }
  $iterm disconnect
  $iterm connect $tap
}

# ============================================================================
# Clock gates and register groups by region
# ============================================================================

# Every register and macro clock pin is reached through one group driver
# of at most 48 pins of one tap's region, all within 50 um of the first:
# a copy of its clock gate, or a buffer for pins without a gate. The tree
# builder builds a tree below each driver, so a closed gate stops every
# buffer behind it, and gated and ungated pins stand equally deep. A gate
# whose registers span bands would otherwise take its tree around the
# macro rows. The gate's clock is found on its clock pin: a copy of a gate
# on a clk_core tap goes to the tap of its region, and a copy of a gate on
# another clock stays on that clock's net.
set group_size  48
set group_reach 50.0

proc region_groups {iterms} {
  global group_size group_reach
  set by_tap {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    dict lappend by_tap [nearest_tap $x $y] [list [expr {round($y / 20.0)}] $x $y $iterm]
  }

  # Serpentine order through 20 um strips; each group grows from the
  # first pin left.
  set groups {}
  dict for {tap members} $by_tap {
    set left {}
    foreach member $members {
      lassign $member strip x
      lset member 1 [expr {$strip % 2 ? -$x : $x}]
      lappend left $member
    }
    set left [lsort -real -index 1 $left]
    set left [lsort -integer -index 0 $left]
    while {[llength $left]} {
      lassign [lindex $left 0] strip seed_x seed_y
      set ranked [lsort -real -index 0 [lmap member $left {
        list [expr {abs(abs([lindex $member 1]) - abs($seed_x)) + abs([lindex $member 2] - $seed_y)}] $member
      }]]
      set group {}
      set rest {}
      foreach item $ranked {
        if {[llength $group] < $group_size && [lindex $item 0] <= $group_reach} {
          lappend group [lindex $item 1]
        } else {
          lappend rest [lindex $item 1]
        }
      }
      lappend groups [list $tap $group]
      set left $rest
      set left [lsort -real -index 1 $left]
      set left [lsort -integer -index 0 $left]
    }
  }
  return $groups
}

proc place_driver {inst tap group} {
  global dbu
  set x_sum 0.0
  set y_sum 0.0
  foreach member $group {
    set x_sum [expr {$x_sum + abs([lindex $member 1])}]
    set y_sum [expr {$y_sum + [lindex $member 2]}]
  }
  set x [expr {$x_sum / [llength $group]}]
  set y [expr {$y_sum / [llength $group]}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc move_group {group net} {
  foreach member $group {
    set iterm [lindex $member 3]
    $iterm disconnect
    $iterm connect $net
  }
}

# Gates
set tap_nets [lmap tap $taps { lindex $tap 0 }]
set group_nets {}
set gate_copies 0
set other_clock_gates 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {sg13g2_slgcp*}]
foreach entry $gates {
  set gate [lindex $entry 1]
  set output [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  set on_tap [expr {[lsearch -exact $tap_nets $clock_net] >= 0}]
  if {!$on_tap} {
    incr other_clock_gates
  }

  set loads [lsearch -all -inline -not -exact [$output getITerms] [$gate findITerm GCLK]]
  set index 0
  foreach item [region_groups $loads] {
    lassign $item tap group
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      [$copy findITerm GCLK] connect $net
      move_group $group $net
      incr gate_copies
    }
    $net setSigType CLOCK
    lappend group_nets $net
    set clock_pin [$copy findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [expr {$on_tap ? $tap : $clock_net}]
    place_driver $copy $tap $group
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $gate_copies copies added, $other_clock_gates on other clocks"

# Ungated pins, on the taps and on the link clock behind the test clock
# mux. The single-strength buffer stands in for the gate's delay.
set group_master [$db findMaster sg13g2_buf_1]
set plain_groups 0
foreach tap_net [concat $tap_nets [list [[$link_mux findITerm X] getNet]]] {
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal] || [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
  }
  foreach item [region_groups $loads] {
    lassign $item tap group
    set driver [odb::dbInst_create $block $group_master clk_group_$plain_groups]
    set net [odb::dbNet_create $block clk_group_${plain_groups}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $tap_net
    [$driver findITerm X] connect $net
    move_group $group $net
    place_driver $driver $tap $group
    lappend group_nets $net
    incr plain_groups
  }
}
puts "cts: $plain_groups groups of ungated clock pins"

# Legalise the trunk and the gates among the placed cells.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Leaf trees
# ============================================================================

# The link clock enters through the test clock mux, whose output carries
# the link domain.
insert_buffer -buffer_cell sg13g2_buf_8 -net clk_link \
  -buffer_name clk_link_port -net_name clk_link_port_net
set link_net [[$link_mux findITerm X] getNet]
set leaf_nets [concat [lmap tap $taps { [lindex $tap 0] getName }] [list [$link_net getName]] \
  [lmap net $group_nets { $net getName }]]

# Fanout is held to 8, the kit's limit, on the leaves as on every level.
# The tree cells stop at sg13g2_buf_8, since no group or tap tree needs a
# stronger cell, and the sg13g2_buf_16 draws more internal power for the
# same load.
clock_tree_synthesis -clk_nets $leaf_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  {*}[run_hook cts_options]

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A driver whose pins are few and close drives some or all of them with no
# buffer of the tree between, one level above the rest. Those pins get one
# buffer, so that every pin stands one or two levels below its driver.
set level_master [$db findMaster sg13g2_buf_4]
set shallow 0
foreach net $group_nets {
  set direct {}
  foreach iterm [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct [list 0 {*}[pin_location $iterm] $iterm]
    }
  }
  if {![llength $direct]} {
    continue
  }
  set buffer [odb::dbInst_create $block $level_master clk_level_$shallow]
  set level_net [odb::dbNet_create $block clk_level_${shallow}_net]
  $level_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $level_net
  move_group $direct $level_net
  place_driver $buffer {} $direct
  incr shallow
}
puts "cts: $shallow drivers given one level of buffer"

# The link tree above its group drivers is built from small buffers on
# the mux's weak output. In shift mode it runs on clk_core against the core
# trees, so its buffers are raised to sg13g2_buf_8.
set fast_master [$db findMaster sg13g2_buf_8]
set raised 0
set nets [list [[$link_mux findITerm X] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clk_group_* [$inst getName]]
          || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster $fast_master
        incr raised
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}
puts "cts: $raised link tree buffers raised to sg13g2_buf_8"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# ============================================================================
# Tap balance
# ============================================================================

# The taps sit four to nine buffers from the pin. Buffers ahead of each
# early tap bring its mean register arrival, at the slow corner, up to that
# of the latest tap.
set pad_master [$db findMaster sg13g2_buf_2]
proc tap_arrival {tap_net} {
  set sum 0.0
  set count 0
  set nets [list $tap_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
          lappend next [[[$iterm getInst] findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        } else {
          set sinks 1
        }
      }
      if {!$sinks} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {CLK A_CLK A_BIST_CLK}} {
          continue
        }
        if {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
    set nets $next
  }
  expr {$count ? $sum / $count : 0.0}
}

set pads 0
set pad_delay 0.105
for {set round 0} {$round < 3} {incr round} {
  set_scene func_slow
  set latest 0.0
  foreach tap $taps {
    set arrival([lindex $tap 0]) [tap_arrival [lindex $tap 0]]
    set latest [expr {max($latest, $arrival([lindex $tap 0]))}]
  }
  # The aim stays the latest tap of the first round, so that a round's
  # overshoot does not raise it.
  if {$round == 0} {
    set target $latest
  }
  set added 0
  foreach tap $taps {
    set net [lindex $tap 0]
    set short [expr {$target - $arrival($net)}]
    set count [expr {int($short / $pad_delay)}]
    if {$count < 1} {
      continue
    }
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set source [$input getNet]
    lassign [$buffer getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set pad [odb::dbInst_create $block $pad_master clk_pad_${pads}]
      set pad_net [odb::dbNet_create $block clk_pad_${pads}_net]
      [$pad findITerm A] connect $source
      [$pad findITerm X] connect $pad_net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend trunk_cells $pad
      set source $pad_net
      incr pads
    }
    $input disconnect
    $input connect $source
    incr added $count
  }
  set earliest [tcl::mathfunc::min {*}[lmap tap $taps { set arrival([lindex $tap 0]) }]]
  puts [format "cts: round %d, taps from %.3f to %.3f ns, %d buffers added" $round $earliest $latest $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
# A tap whose tree starts with more than eight branches gets a twin on the
# same input, which takes half of them, to keep the kit's fanout limit.
set twins 0
foreach tap $taps {
  set net [lindex $tap 0]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] <= 8} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  $twin setLocation {*}[$buffer getLocation]
  $twin setPlacementStatus PLACED
  foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend trunk_cells $twin
  incr twins
}
if {$twins} {
  detailed_placement
  foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
puts "cts: $twins taps split for fanout"

# Later repairs must keep the trunk as it is.
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_scene func_slow
report_clock_latency -digits 3

# ============================================================================
# Timing repair
# ============================================================================

# Setup reads about 1.5 ns worse on the first global routes than on the
# placement estimate, and repair there stops short where each step costs
# much area. The tree's repair keeps 0.3 ns in hand for that.
repair_design {*}[run_hook repair_design_options]
repair_timing -setup -setup_margin 0.3
# Hold into the SRAM inputs needs 0.1 ns in hand, where smaller margins
# were used up by routing.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
