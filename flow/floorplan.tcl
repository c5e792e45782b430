# ============================================================================
# floorplan.tcl  Outline, macro rows, keep-out and pins
# ============================================================================

source flow/setup.tcl

set netlist $build_dir/synth/twfd.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $design
load_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Heights snap to the 3.78 um cell row, widths to the 0.48 um site. The
# margins hold the supply ring and keep the die corner on both grids.
set row_height   3.78
set site_width   0.48
set margin_x     30.72
set margin_y     30.24

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core holds cells and macros at 62% in a 1.25:1 rectangle, its height
# in whole cell rows. It stays within the outline frozen at RTL freeze
# (2569.92 x 2052.54 um), which the netlist has since shrunk under.
set target_utilization 0.62
set aspect_ratio       1.25
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
if {$core_width > 2569.92 || $core_height > 2052.54} {
  error [format "floorplan: core %.2f x %.2f um exceeds the frozen outline" $core_width $core_height]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ============================================================================
# Tracks
# ============================================================================

# The kit's own tracks miss the cell pins, so the signal layers take the
# site width across and the pin grid along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# ============================================================================
# Bands and macro rows
# ============================================================================

# Band C holds the 200 um keep-out with 60 um of logic above and below, and
# is centred on the die. Below it the 256x64 rows take the bands S1 and S2
# in equal parts, above it the 64x64 rows take N1 and N2 in the ratio of
# their logic (levels 2 and 3 against level 4).
set height_64  64.36
set height_256 118.78
set keepout_size 200.0
set band_margin  60.0

proc snap_down {value} {
  global row_height
  expr {floor($value / $row_height + 1e-6) * $row_height}
}
proc snap_up {value} {
  global row_height
  expr {ceil($value / $row_height - 1e-6) * $row_height}
}

set band_c_bottom [snap_down [expr {$core_height / 2 - $keepout_size / 2 - $band_margin}]]
set band_c_top    [snap_up   [expr {$core_height / 2 + $keepout_size / 2 + $band_margin}]]

# South half, from the core edge up
set row8_y     0.0
set s2_bottom  [snap_up $height_256]
set row5_y     [snap_down [expr {$band_c_bottom - $height_256}]]
set south_room [expr {$row5_y - $s2_bottom - 2 * $height_256 - $row_height}]
set row7_y     [snap_down [expr {$s2_bottom + $south_room / 2}]]
set row6_y     [expr {$row7_y + $height_256}]

# North half, from band C up
set row4_y     $band_c_top
set n1_bottom  [snap_up [expr {$row4_y + $height_64}]]
set row1_y     [expr {$core_height - $height_64}]
set n2_top     [snap_down $row1_y]
set north_room [expr {$n2_top - $n1_bottom - 2 * $height_64 - $row_height}]
set row3_y     [snap_down [expr {$n1_bottom + $north_room * 370.0 / 590.0}]]
set row2_y     [expr {$row3_y + $height_64}]

# Row of each macro: y in the core, orientation (R0 pins south, MX pins north)
set macro_rows [dict create \
  4.0  [list $row1_y R0] \
  4.1  [list $row2_y MX] \
  3    [list $row3_y R0] \
  2    [list $row4_y MX] \
  5    [list $row5_y R0] \
  lb   [list $row6_y MX] \
  6.0  [list $row7_y R0] \
  6.1  [list $row8_y MX]]

# Column A at the west core edge, B beyond the 60 um centre channel, both
# on the site grid
set macro_width  784.48
set channel      60.0
set track_y      0.42
set column_a_x   0.0
set column_b_x   [expr {ceil(($macro_width + $channel) / $site_width) * $site_width}]
set east_x       [expr {$column_b_x + $macro_width}]

# ============================================================================
# Macro placement
# ============================================================================

set spots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_level\\?\[(\d+)\\?\]\..*\.u_ram_([ab])(\d?)\.} $name -> level column bank]} {
    set key $level
    if {$bank ne ""} {
      set key $level.$bank
    }
  } elseif {[regexp {u_lookback\.u_ram_([ab])\.} $name -> column]} {
    set key lb
  } else {
    error "floorplan: macro $name has no row in the floorplan"
  }
  lassign [dict get $macro_rows $key] row_y orientation
  set x [expr {$margin_x + ($column eq "a" ? $column_a_x : $column_b_x)}]
  set y [expr {$margin_y + $row_y}]

  # The pin edge goes onto the 0.42 um Metal3 track grid, or the router finds
  # no access to some pins of the mirrored macros.
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {$orientation eq "MX"} {
    set y [expr {ceil(($y + $height) / $track_y - 1e-6) * $track_y - $height}]
  } else {
    set y [expr {floor($y / $track_y + 1e-6) * $track_y}]
  }
  lappend spots [list $inst $x $y $orientation $height]
}

# Snapping leaves a sliver between a mirrored row and the row below it.
# The kit's well rule (NW.b1) needs 1.8 um of PWell between the NWells of
# two macros, so the mirrored row steps up by whole tracks to leave at
# least 2 um, its pin edge staying on the grid.
set macro_gap 2.0
set placed 0
foreach spot $spots {
  lassign $spot inst x y orientation height
  if {$orientation eq "MX"} {
    foreach other $spots {
      lassign $other other_inst other_x other_y other_orientation other_height
      set top [expr {$other_y + $other_height}]
      if {$other_x == $x && $top <= $y + 1e-6} {
        while {$y - $top < $macro_gap - 1e-6} {
          set y [expr {$y + $track_y}]
        }
      }
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "floorplan: placed $placed macros, expected 16"
}

# ============================================================================
# Blockages
# ============================================================================

# Centre channel through each macro row, kept free of cells for the clock
# trunk and the north to south signals of the west field. The spans come
# from the placed macros of column A, stacked rows merged.
set channel_x0 [expr {$margin_x + $macro_width}]
set channel_x1 [expr {$margin_x + $column_b_x}]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box xMin] > round($channel_x0 * $dbu)} {
    continue
  }
  lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span y0 y1
  if {[llength $merged] && $y0 - [lindex $merged end 1] < $row_height} {
    lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
  } else {
    lappend merged [list $y0 $y1]
  }
}
foreach span $merged {
  lassign $span y0 y1
  create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1]
}

# Temperature and process monitor: 200 um square centred 40% of the die
# width from the west edge at mid-height, free of cells and of Metal1 to
# Metal4.
# Its edges are widened to the 0.48 um and 0.42 um track grids: an edge
# off the manufacturing grid left the router an off-grid patch beside it.
set keepout_x [expr {0.4 * $die_width}]
set keepout_y [expr {$die_height / 2}]
set keepout [list \
  [expr {floor(($keepout_x - $keepout_size / 2) / $site_width) * $site_width}] \
  [expr {floor(($keepout_y - $keepout_size / 2) / $track_y) * $track_y}] \
  [expr {ceil(($keepout_x + $keepout_size / 2) / $site_width) * $site_width}] \
  [expr {ceil(($keepout_y + $keepout_size / 2) / $track_y) * $track_y}]]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -region $keepout -layer $layer
}

# Rows stop at the macros and at the keep-out, so no Metal1 rail crosses
# either. The halo keeps each rail 0.6 um from the macros' wide
# obstructions. cut_rows sees only the macros, so the rows through the
# keep-out are split here.
cut_rows -halo_width_x 2.4 -halo_width_y 1.0

# Row pieces left in the centre channel between the macros of a row hold
# no cell under the channel's blockage, and their rails would be fed only
# where a strap happens to cross them, so they are removed.
set channel_dbu_x0 [expr {round($channel_x0 * $dbu)}]
set channel_dbu_x1 [expr {round($channel_x1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_dbu_x0 && [$box xMax] <= $channel_dbu_x1} {
    odb::dbRow_destroy $row
  }
}

proc split_row {row x0 x1} {
  global block
  set box    [$row getBBox]
  set site   [$row getSite]
  set pitch  [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  set piece_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $pitch)) * $pitch}]
  set east_sites [expr {($row_end - $piece_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $piece_x $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  split_row $row $keep_x0 $keep_x1
}

# The macros draw the NWell of their bit array up to the edge away from the
# pins. A cell row that starts within 2.2 um of that edge (the 1.8 um of
# NW.b1 and the 0.39 um by which a cell's NWell passes its row edge) is cut
# back there, so that no cell NWell stands closer, whatever the nets.
set well_clearance [expr {round(2.2 * $dbu)}]
set halo_x         [expr {round(2.4 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $well_clearance}]
  } else {
    set y0 [expr {[$box yMin] - $well_clearance}]
    set y1 [$box yMin]
  }
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    puts [format "floorplan: row %s cut back beside the well edge of %s" [$row getName] [$inst getName]]
    split_row $row $x0 $x1
  }
}

# At the pin edge the macros' NWell passes their outline by about 0.23 um.
# A row whose own NWell faces that edge (an upright row below it, a flipped
# one above it) and starts within 2.5 um of it is cut back too; a row that
# faces it with its PWell may stay.
set pin_clearance [expr {round(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $pin_clearance}]
    set y1 [$box yMin]
    set facing R0
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $pin_clearance}]
    set facing MX
  }
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row getOrient] ne $facing} {
      continue
    }
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    puts [format "floorplan: row %s cut back beside the pin edge of %s" [$row getName] [$inst getName]]
    split_row $row $x0 $x1
  }
}

# ============================================================================
# Pins
# ============================================================================

# West pins on band C, north and south pins over the east area, east pins
# along the whole east edge.
set band_c_y0 [expr {$margin_y + $band_c_bottom}]
set band_c_y1 [expr {$margin_y + $band_c_top}]
set east_x0   [expr {$margin_x + $east_x + 20.0}]
set east_x1   [expr {$die_width - 20.0}]

place_pin -pin_name clk_core -layer Metal3 -force_to_die_boundary \
  -location [list 0 [expr {($band_c_y0 + $band_c_y1) / 2}]]

set_io_pin_constraint -region left:$band_c_y0-$band_c_y1 \
  -pin_names {s_in_data[*] s_in_valid s_in_ready rst_core_n}
set_io_pin_constraint -region top:$east_x0-$east_x1 \
  -pin_names {lnk_rx_data[*] lnk_rx_valid lnk_rx_ready lnk_tx_data[*] lnk_tx_valid lnk_tx_ready clk_link rst_link_n}
set_io_pin_constraint -region right:* \
  -pin_names {trip[*] evt_data[*] evt_valid evt_ready}
set_io_pin_constraint -region bottom:$east_x0-$east_x1 \
  -pin_names {ts_in[*] test_mode scan_en scan_in[*] scan_out[*] bist_mode bist_start bist_done bist_fail}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Save
# ============================================================================

set_routing_layers -signal Metal1-Metal5

set floorplan_channel [open $build_dir/floorplan.txt w]
puts $floorplan_channel [format "%-16s %12.3f" die_width $die_width]
puts $floorplan_channel [format "%-16s %12.3f" die_height $die_height]
puts $floorplan_channel [format "%-16s %12.3f" core_width $core_width]
puts $floorplan_channel [format "%-16s %12.3f" core_height $core_height]
puts $floorplan_channel [format "%-16s %12.1f" cell_area $cell_area]
puts $floorplan_channel [format "%-16s %12.1f" macro_area $macro_area]
puts $floorplan_channel [format "%-16s %12.2f" utilization \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $floorplan_channel

save_stage floorplan
