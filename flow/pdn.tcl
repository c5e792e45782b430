# ============================================================================
# pdn.tcl  Supply grid, macro straps and supply pins
# ============================================================================

source flow/setup.tcl
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
# side (TM2.bR), so the ring pairs are 10 um wide at 5 um spacing, and the
# 5 um straps are centred so that the outer ones stand at least 8 um inside
# the core, 10 um off the ring.
set core_box    [$block getCoreArea]
set core_height [expr {double([$core_box dy]) / $dbu}]
set ring_width     10.0
set ring_spacing   5.0
set ring_offset    2.0
set ring_clearance 8.0
set strap_pitch    75.6
set tm2_width      5.0
set tm2_sets     [expr {int(floor(($core_height - 2 * $ring_clearance - $strap_pitch / 2 - $tm2_width) / $strap_pitch)) + 1}]
set tm2_offset   [expr {($core_height - ($tm2_sets - 1) * $strap_pitch - $strap_pitch / 2 - $tm2_width) / 2}]

# The TopMetal1 straps carry the current north and south from the pins,
# so the drop peaks at mid-height. They stand in VDD and VSS pairs, and
# their pitch puts one pair just outside each side of the keep-out, where
# the cut Metal1 rails end and the first run's worst drop stood beside a
# clock buffer, with two pairs between (over the keep-out, above Metal4).
# A pair must also keep clear of the macros' east and west edges, where
# the SRAM grid's TopVia1 cuts would meet the core grid's: the gap to the
# keep-out is the one from 1 to 12 um that leaves most room there.
set keepout_box ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set keepout_box $box
  }
}
if {$keepout_box eq ""} {
  error "pdn: no keep-out obstruction on Metal1"
}
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edges [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}
set macro_edges [lsort -unique -real $macro_edges]

set core_x0     [expr {double([$core_box xMin]) / $dbu}]
set core_x1     [expr {double([$core_box xMax]) / $dbu}]
set keepout_x0  [expr {double([$keepout_box xMin]) / $dbu}]
set keepout_x1  [expr {double([$keepout_box xMax]) / $dbu}]
set tm1_width   6.0
set tm1_spacing 2.0
set tm1_pair    [expr {2 * $tm1_width + $tm1_spacing}]

proc pair_clearance {gap} {
  global keepout_x0 keepout_x1 tm1_pair core_x0 core_x1 macro_edges
  set pitch [expr {ceil(($keepout_x1 - $keepout_x0 + 2 * $gap + $tm1_pair) / 3.0 / 0.01) * 0.01}]
  set west  [expr {$keepout_x0 - $gap - $tm1_pair}]
  set x     [expr {$west - floor(($west - $core_x0) / $pitch) * $pitch}]
  set clearance 1e9
  for {} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    foreach edge $macro_edges {
      if {$edge >= $x && $edge <= $x + $tm1_pair} {
        set distance 0.0
      } else {
        set distance [expr {min(abs($edge - $x), abs($edge - $x - $tm1_pair))}]
      }
      set clearance [expr {min($clearance, $distance)}]
    }
  }
  return [list $clearance $pitch]
}

set tm1_gap 1.0
set best    -1.0
for {set tenths 10} {$tenths <= 120} {incr tenths} {
  lassign [pair_clearance [expr {$tenths / 10.0}]] clearance pitch
  if {$clearance > $best + 1e-6} {
    set best    $clearance
    set tm1_gap [expr {$tenths / 10.0}]
  }
}
lassign [pair_clearance $tm1_gap] clearance tm1_pitch
set tm1_west    [expr {$keepout_x0 - $tm1_gap - $tm1_pair + $tm1_width / 2 - $core_x0}]
set tm1_offset  [expr {round(($tm1_west - floor($tm1_west / $tm1_pitch) * $tm1_pitch) / 0.01) * 0.01}]
puts [format "pdn: TopMetal1 pairs every %.2f um, %.1f um outside the keep-out, %.1f um from the nearest macro edge" \
  $tm1_pitch $tm1_gap $clearance]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $strap_pitch -offset $tm2_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# straps every 15 um cross every column in both orientations, VDDARRAY!
# included, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Supply pins
# ============================================================================

# Each rail enters at five TopMetal2 pins on its ring: three on the north
# side and two on the south, 20 um long. Pin centres snap to the kit's
# 5 nm manufacturing grid.
set die_box   [$block getDieArea]
set die_width [expr {double([$die_box dx]) / $dbu}]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set pin_length [expr {round(20.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2 || [$sbox getDX] < [$sbox getDY]} {
        continue
      }
      if {abs([$sbox getDY] - round($ring_width * $dbu)) > 1} {
        continue
      }
      if {$north eq "" || [$sbox yMin] > [$north yMin]} {
        set north $sbox
      }
      if {$south eq "" || [$sbox yMin] < [$south yMin]} {
        set south $sbox
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach {ring shares} [list $north {0.1667 0.5 0.8333} $south {0.25 0.75}] {
    foreach share $shares {
      set center [expr {5 * round($share * $die_width * $dbu / 5.0)}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm2 [expr {$center - $pin_length / 2}] [$ring yMin] \
        [expr {$center + $pin_length / 2}] [$ring yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

save_stage grid
