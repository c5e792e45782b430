# ============================================================================
# buffers.tcl  Port buffers and memory test enable buffers
# ============================================================================

# Every switching port must meet buffers and nothing else (a hold delay
# cell counts as one, and an antenna diode is no load). A buffer is put at
# each port whose net reaches any other cell, constant ports included.
# The port keeps its net, so a netlist written from the layout names the
# port's net like the port; the loads or the driver move to a new net.
proc buffer_ports {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in {clk_core clk_link}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set bare 0
    foreach iterm $iterms {
      if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    lassign [$bterm getFirstPinLocation] found x y
    set buffer [place_new_cell port_buffer_[$bterm getId] $master $x $y]
    set inside [odb::dbNet_create $block [$buffer getName]_net]
    drop_wire $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inside
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inside
    } else {
      [$buffer findITerm A] connect $inside
      [$buffer findITerm X] connect $net
    }
    incr count
  }
  return $count
}

# bist_mode is held by case analysis in every mode, so repair times no slew
# on the tree of the memory test enables, and the far SRAMs saw up to
# 1.74 ns at A_BIST_EN (limit 1 ns). Each enable pin gets a buffer of its
# own below its macro.
proc buffer_memory_enables {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm A_BIST_EN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 2 && [string match bist_enable_buffer_* [$net getName]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMax] + 4 * $dbu}]
    } else {
      set y [expr {[$box yMin] - 4 * $dbu}]
    }
    set buffer [place_new_cell bist_enable_buffer_[$inst getId] $master $x $y]
    set local [odb::dbNet_create $block [$buffer getName]_net]
    drop_wire $net
    $pin disconnect
    $pin connect $local
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    incr count
  }
  return $count
}

proc place_new_cell {name master x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set base $name
  set copy 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr copy]
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
