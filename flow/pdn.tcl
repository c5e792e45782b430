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
set core_x0     [expr {double([$core_box xMin]) / $dbu}]
set keepout_x0  [expr {double([$keepout_box xMin]) / $dbu}]
set keepout_x1  [expr {double([$keepout_box xMax]) / $dbu}]
set tm1_width   6.0
set tm1_spacing 2.0
set tm1_gap     1.0
set tm1_pair    [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_pitch   [expr {ceil(($keepout_x1 - $keepout_x0 + 2 * $tm1_gap + $tm1_pair) / 3.0 / 0.01) * 0.01}]
set tm1_west    [expr {$keepout_x0 - $tm1_gap - $tm1_pair + $tm1_width / 2 - $core_x0}]
set tm1_offset  [expr {round(($tm1_west - floor($tm1_west / $tm1_pitch) * $tm1_pitch) / 0.01) * 0.01}]
puts [format "pdn: TopMetal1 pairs of %.1f um straps every %.2f um, offset %.2f um" $tm1_width $tm1_pitch $tm1_offset]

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
