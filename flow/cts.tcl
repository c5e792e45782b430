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

# Every tap stands six stages from the pin, so that the taps differ only by
# their wires and loads. The hubs stand in band C about midway between the
# westmost and eastmost taps, so that the west bands, reached through the
# centre channel, and the east area have wire paths of similar length. The
# channel blockages stop at the bands, so the channel nodes stand in band
# rows. Trunk cells are placed by hand and kept from the repairs; the ECO
# stage sizes the taps for balance on extracted wires.
set trunk_master [$db findMaster sg13g2_buf_16]
set node_master  [$db findMaster sg13g2_buf_8]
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

# Tap positions: four along each band, two over each macro column, and
# three across each of six east rows. In band C the column B taps stand
# east of the keep-out.
set keepout_east [expr {[llength $keepout] ? [lindex $keepout 2] : $column_b_west}]
foreach name $band_names {
  set quarter [expr {($column_a_east - $core_x0) / 4}]
  set tap_x($name) [list [expr {$core_x0 + $quarter}] [expr {$core_x0 + 3 * $quarter}] \
    [expr {$column_b_west + $quarter}] [expr {$column_b_west + 3 * $quarter}]]
  set half_x($name) [list $column_a_x $column_b_x]
  if {$name eq "C" && [llength $keepout]} {
    set east_room [expr {$column_b_east - $keepout_east}]
    lset tap_x($name) 2 [expr {$keepout_east + $east_room / 4}]
    lset tap_x($name) 3 [expr {$keepout_east + 3 * $east_room / 4}]
    lset half_x($name) 1 [expr {$keepout_east + $east_room / 2}]
  }
}
set east_rows 6
set east_pitch [expr {($core_y1 - $core_y0) / $east_rows}]
set east_row_y {}
for {set row 0} {$row < $east_rows} {incr row} {
  lappend east_row_y [expr {$core_y0 + ($row + 0.5) * $east_pitch}]
}
set east_tap_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend east_tap_x [expr {$east_x0 + ($column + 0.5) * $east_width / 3}]
}

# Stages 1 and 2: root at the pin, and two hubs side by side in band C,
# one for the channel and one for the east area. A single hub carried
# 0.32 pF of wire, over the kit's 0.3 pF limit.
set hub_x [expr {([lindex $tap_x(C) 0] + [lindex $east_tap_x end]) / 2}]
set hub_x [expr {max($hub_x, $keepout_east + 20.0)}]
set root [trunk_buffer root $trunk_master [expr {$core_x0 + 10}] $pin_y $port_net]
set hub_west [trunk_buffer hub_west $trunk_master $hub_x $y_c $root]
set hub_east [trunk_buffer hub_east $trunk_master $hub_x $y_c $root]

# Stages 3 and 4: channel nodes north, centre and south, one per band, and
# the east nodes of the north and south halves of the east area
set north   [trunk_buffer north   $trunk_master $channel_x $band_y(N1) $hub_west]
set centre  [trunk_buffer centre  $trunk_master $channel_x $y_c        $hub_west]
set south   [trunk_buffer south   $trunk_master $channel_x $band_y(S1) $hub_west]
set east_upper [trunk_buffer east_upper $trunk_master $east_x $y_c $hub_east]
set east_lower [trunk_buffer east_lower $trunk_master $east_x $y_c $hub_east]
set band_node(N1) [trunk_buffer band_N1 $trunk_master $channel_x $band_y(N1) $north]
set band_node(N2) [trunk_buffer band_N2 $trunk_master $channel_x $band_y(N2) $north]
set band_node(C)  [trunk_buffer band_C  $trunk_master $channel_x $y_c        $centre]
set band_node(S1) [trunk_buffer band_S1 $trunk_master $channel_x $band_y(S1) $south]
set band_node(S2) [trunk_buffer band_S2 $trunk_master $channel_x $band_y(S2) $south]
set east_north_y [expr {([lindex $east_row_y 3] + [lindex $east_row_y 5]) / 2}]
set east_south_y [expr {([lindex $east_row_y 0] + [lindex $east_row_y 2]) / 2}]
set east_half(north) [trunk_buffer east_north $trunk_master $east_x $east_north_y $east_upper]
set east_half(south) [trunk_buffer east_south $trunk_master $east_x $east_south_y $east_lower]

# Stage 5: band halves over each macro column, and east rows
foreach name $band_names {
  foreach side {west east} x $half_x($name) {
    set band_half($name,$side) [trunk_buffer ${name}_$side $node_master $x $band_y($name) $band_node($name)]
  }
}
for {set row 0} {$row < $east_rows} {incr row} {
  set half [expr {$row < 3 ? "south" : "north"}]
  set east_row($row) [trunk_buffer east_row_$row $node_master $east_x [lindex $east_row_y $row] $east_half($half)]
}

# Stage 6: taps
set taps {}
foreach name $band_names {
  set index 0
  foreach x $tap_x($name) {
    set side [expr {$index < 2 ? "west" : "east"}]
    set net [trunk_buffer ${name}_$index $tap_master $x $band_y($name) $band_half($name,$side)]
    lappend taps [list $net band $name $x $band_y($name)]
    incr index
  }
}
for {set row 0} {$row < $east_rows} {incr row} {
  set column 0
  foreach x $east_tap_x {
    set y [lindex $east_row_y $row]
    set net [trunk_buffer east_${row}_$column $tap_master $x $y $east_row($row)]
    lappend taps [list $net east {} $x $y]
    incr column
  }
}
puts [format "cts: hub at x %.1f, %d trunk cells, %d taps" $hub_x [llength $trunk_cells] [llength $taps]]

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

# The test clock mux takes clk_core from the upper east node, at stage 3,
# and a buffer beside it stands as the link domain's tap. The mux is slower
# than a buffer and the link registers are spread along the north edge, so
# in shift mode the link domain, with its own tree behind the mux, arrives
# with the core registers only from there.
set link_mux [$block findInst u_link_clock_mux.u_cell]
foreach iterm $old_sinks {
  if {[lsearch -exact $trunk_cells [$iterm getInst]] >= 0} {
    continue
  }
  if {[$iterm getInst] eq $link_mux} {
    set tap $east_upper
  } else {
    set tap [nearest_tap {*}[pin_location $iterm]]
  }
  $iterm disconnect
  $iterm connect $tap
}

set mux_net [[$link_mux findITerm X] getNet]
set mux_loads [lsearch -all -inline -not -exact [$mux_net getITerms] [$link_mux findITerm X]]
lassign [$link_mux getLocation] mux_x mux_y
set link_tap [trunk_buffer link $trunk_master [um $mux_x] [um $mux_y] $mux_net]
foreach iterm $mux_loads {
  $iterm disconnect
  $iterm connect $link_tap
}

# ============================================================================
# Leaf buffers and group drivers
# ============================================================================

# Register and macro clock pins are grouped for leaf buffers of at most
# eight pins, the kit's fanout limit, all within 80 um of the first. The
# leaf buffer keeps the pins' clock edge within the sign-off bar of 150 ps
# at the typical corner, which a clock gate (sg13g2_slgcp_1, the kit's only
# one with a test enable) meets only up to about 35 fF. Leaf buffers of one
# gate's pins are driven by a copy of the gate, up to four within 60 um of
# the first, which keeps the gate's own edge and delay near those of a
# single leaf, so a closed gate stops every cell behind it. Where a copy's
# leaf buffers hold few pins close together, the copy drives the pins
# itself (direct_load below). Leaf buffers of
# ungated pins are driven alike by a buffer of the gate's strength, so both
# kinds of pin stand equally deep. Pins are grouped by tap region, so no
# group takes its wires round a macro row. A copy of a gate on a clk_core
# tap goes to the tap of its region, and a copy of a gate on another clock
# stays on that clock's net.
set group_size 8
set leaf_reach 80.0
set copy_size  4
set copy_reach 60.0

# A gate copy or group buffer whose leaf buffers hold eight pins or fewer
# in all, with an estimated load of at most 32 fF, drives the pins itself:
# sg13g2_slgcp_1 and sg13g2_buf_1 give an edge of 150 ps at the typical
# corner at about 35 fF, and the leaf buffer would only add a stage. In
# run r13, 2,382 of the group drivers drove a single leaf buffer, 1,266 of
# them within 30 fF. A trial at 30 fF gave a worst edge of 124 ps at the
# typical corner on the routed layout, so 32 fF keeps about 15 ps of that
# bar in hand. The pins so driven are clocked 100 to 170 ps earlier at the
# slow corner, which the trial's core skew of 0.566 ns includes, and their
# edges there reach about 0.22 ns, within the Liberty limit of 2.5 ns.
set direct_load 32.0

proc region_groups {iterms reach {size 8}} {
  set by_tap {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    dict lappend by_tap [nearest_tap $x $y] [list [expr {round($y / 20.0)}] $x $y $iterm]
  }

  # Serpentine order through 20 um strips; each group takes the pins
  # nearest to the first pin left.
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
        if {[llength $group] < $size && [lindex $item 0] <= $reach} {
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

proc place_driver {inst group} {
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

# A leaf buffer is an sg13g2_buf_2 up to an estimated 35 fF of pins and
# wire, an sg13g2_buf_4 up to 90 fF and an sg13g2_buf_8 above, which keeps
# its edge under 120 ps at the typical corner and its delay even.
set leaf_buffers {}
set leaf_count 0
proc leaf_buffer {group} {
  global block db leaf_buffers
  set xs [lmap member $group { expr {abs([lindex $member 1])} }]
  set ys [lmap member $group { lindex $member 2 }]
  set load [expr {3.0 * [llength $group] + 0.24 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set master [expr {$load <= 35.0 ? "sg13g2_buf_2" : ($load <= 90.0 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
  set name clk_leaf_[incr ::leaf_count]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set ::leaf_pins $inst $group
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  move_group $group $net
  place_driver $inst $group
  lappend leaf_buffers $inst
  return [$inst findITerm A]
}

# Pins and estimated load of the leaf buffers of one driver's group
proc group_pins {group} {
  set pins {}
  foreach member $group {
    set leaf [[lindex $member 3] getInst]
    lappend pins {*}[dict get $::leaf_pins $leaf]
  }
  return $pins
}

proc pins_load {pins} {
  set xs [lmap member $pins { expr {abs([lindex $member 1])} }]
  set ys [lmap member $pins { lindex $member 2 }]
  expr {3.0 * [llength $pins] + 0.24 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Connects a driver's group to its net: the leaf buffers, or the pins
# themselves in place of leaf buffers that the driver can do without.
set direct_drivers 0
proc connect_group {group net} {
  global group_size direct_load leaf_buffers direct_drivers
  set pins [group_pins $group]
  if {[llength $pins] > $group_size || [pins_load $pins] > $direct_load} {
    move_group $group $net
    return $group
  }
  move_group $pins $net
  foreach member $group {
    set leaf [[lindex $member 3] getInst]
    set leaf_net [[$leaf findITerm X] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    set index [lsearch -exact $leaf_buffers $leaf]
    set leaf_buffers [lreplace $leaf_buffers $index $index]
  }
  incr direct_drivers
  return $pins
}

# Gates
set tap_nets [lmap tap $taps { lindex $tap 0 }]
set group_drivers {}
set is_group_driver {}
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
  set leaves [lmap item [region_groups $loads $leaf_reach] { leaf_buffer [lindex $item 1] }]
  set index 0
  foreach item [region_groups $leaves $copy_reach $copy_size] {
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
      incr gate_copies
    }
    set group [connect_group $group $net]
    $net setSigType CLOCK
    lappend group_drivers $copy
    dict set is_group_driver $copy 1
    set clock_pin [$copy findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [expr {$on_tap ? $tap : $clock_net}]
    place_driver $copy $group
    incr index
  }
}
puts "cts: [llength $gates] clock gates, $gate_copies copies added, $other_clock_gates on other clocks"

# Ungated pins, on the taps and on the link tap, behind a buffer of the
# gate's strength
set group_master [$db findMaster sg13g2_buf_1]
set plain_groups 0
foreach tap_net [concat $tap_nets [list $link_tap]] {
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $is_group_driver [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
  }
  set leaves [lmap item [region_groups $loads $leaf_reach] { leaf_buffer [lindex $item 1] }]
  foreach item [region_groups $leaves $copy_reach $copy_size] {
    lassign $item tap group
    set driver [odb::dbInst_create $block $group_master clk_group_$plain_groups]
    set net [odb::dbNet_create $block clk_group_${plain_groups}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $tap_net
    [$driver findITerm X] connect $net
    set group [connect_group $group $net]
    place_driver $driver $group
    lappend group_drivers $driver
    dict set is_group_driver $driver 1
    incr plain_groups
  }
}
puts "cts: [llength $leaf_buffers] leaf buffers, $plain_groups group buffers for ungated pins, [llength $group_drivers] group drivers, $direct_drivers of them driving their pins without leaf buffers"

# Legalise the trunk, the group drivers and the leaf buffers among the
# placed cells.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Trees above the group drivers
# ============================================================================

# Between each tap and its group drivers stand as many levels of buffers
# as the fullest tap needs at the fanout limit, one for up to 64 group
# drivers and two for up to 512, and every tap gets that many, so every pin
# stands equally deep below the clock pin. Every level splits its drivers
# into compact groups of near equal size by cutting the longer side of
# their bounding box in turn.
proc bisect {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $items] * $first_parts / $parts}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

# Item: x, y and the input pin of a cell that the new buffer is to drive.
# The buffer is the smallest of the level's sizes whose load limit, in fF,
# covers the pins and the wire across their bounding box.
set input_ff {sg13g2_slgcp_1 4.6 sg13g2_buf_1 2.1 sg13g2_buf_2 2.5 sg13g2_buf_4 3.5 sg13g2_buf_8 8.0 sg13g2_buf_16 15.9}
set wire_ff_per_um 0.2
set size_loads {sg13g2_buf_4 60.0 sg13g2_buf_8 150.0 sg13g2_buf_16 1e9}

proc tree_buffer {masters items source} {
  global block db dbu tree_buffers input_ff wire_ff_per_um size_loads
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set load [expr {$wire_ff_per_um * 1.2 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  foreach item $items {
    set load [expr {$load + [dict get $input_ff [[[[lindex $item 2] getInst] getMaster] getName]]}]
  }
  set master [lindex $masters end]
  foreach name $masters {
    if {$load <= [dict get $size_loads $name]} {
      set master $name
      break
    }
  }

  set name clk_tree_[llength $tree_buffers]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $items]}]
  foreach item $items {
    set pin [lindex $item 2]
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend tree_buffers $inst
  return [list $x $y [$inst findITerm A]]
}

proc tree_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[pin_location $iterm] $iterm]
    }
  }
  return $items
}

proc build_level {net items upper} {
  global group_size
  set lower_items {}
  foreach group [bisect $items [expr {([llength $items] + $group_size - 1) / $group_size}]] {
    lappend lower_items [tree_buffer {sg13g2_buf_4 sg13g2_buf_8} $group $net]
  }
  if {$upper} {
    tree_buffer {sg13g2_buf_8 sg13g2_buf_16} $lower_items $net
  }
}

insert_buffer -buffer_cell sg13g2_buf_8 -net clk_link \
  -buffer_name clk_link_port -net_name clk_link_port_net
set tree_nets [concat $tap_nets [list $link_tap]]
set fullest [tcl::mathfunc::max {*}[lmap net $tree_nets { llength [tree_items $net] }]]
set tree_levels [expr {$fullest <= $group_size * $group_size ? 1 : 2}]
if {$fullest > $group_size ** 3} {
  error "cts: a tap has $fullest group drivers, over [expr {$group_size ** 3}]"
}
set tree_buffers {}
foreach net $tree_nets {
  set items [tree_items $net]
  if {$tree_levels == 1} {
    build_level $net $items 0
  } else {
    set per_upper [expr {$group_size * $group_size}]
    foreach upper_group [bisect $items [expr {([llength $items] + $per_upper - 1) / $per_upper}]] {
      build_level $net $upper_group 1
    }
  }
}
puts "cts: [llength $tree_buffers] tree buffers in $tree_levels levels, fullest tap $fullest group drivers"

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# The tree stands as built; the tree builder only marks it and makes the
# clocks propagated.
clock_tree_synthesis -keep_tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Later repairs must keep the trunk as it is.
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_scene func_slow
report_clock_latency -digits 3

# ============================================================================
# Timing repair
# ============================================================================

# Setup read 0.36 to 0.41 ns worse on the first global routes than on the
# placement estimate in the runs of release 1.3, and repair there stops
# short where each step costs much area. The tree's repair keeps 0.3 ns in
# hand for that. Hold is left
# to the repairs on global routes and on extracted wires, which see the
# wire delay of each data path: repaired here on the estimate, with 0.1 ns
# in hand, it took 2,501 cells in run r12.
repair_design {*}[run_hook repair_design_options]
repair_timing -setup -setup_margin 0.3
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
