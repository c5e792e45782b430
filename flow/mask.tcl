# ============================================================================
# mask.tcl  Trip mask ECO on the release 1.3 layout
# ============================================================================

source flow/setup.tcl
read_db $build_dir/base/final/twfd.odb
load_timing 1
set_routing_layers -signal Metal1-Metal5
run_hook settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set report_dir $build_dir/reports
file mkdir $report_dir
set log [open $report_dir/mask_changes.txt w]

proc note {text} {
  global log
  puts $log $text
  puts "mask: $text"
}

proc must_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "mask: no instance $name in the base layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "mask: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chip's floorplan holds release 1.3's abstract, so no wire may leave
# its obstructions. The areas that it leaves open on Metal1 to Metal5 are
# blocked for routing while the patch is routed and repaired. They are
# inset by the minimum spacing, so that a new wire keeps inside the
# obstructions and a base wire at their edge stays legal, and kept clear of
# the port wires, which the abstract leaves open, and of the clock wires of
# the non-default rule, whose wider spacing made the router tear up and
# reroute 39 clock nets in a trial (scripts/lef_free.py).
set open_areas {}
set channel [open $build_dir/mask_open_areas.txt]
while {[gets $channel line] >= 0} {
  lassign $line layer_name x0 y0 x1 y1
  set layer [[$db getTech] findLayer $layer_name]
  lappend open_areas [odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
close $channel
note "abstract: [llength $open_areas] open areas of release 1.3's abstract blocked for routing"

remove_fillers
global_route -start_incremental

# Base cells are locked, so that legalisation moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Nets whose pins change lose their wires and are routed again.
set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc add_cell {name master x y} {
  global block db
  if {[$block findInst $name] ne "NULL"} {
    error "mask: $name exists already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "mask: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc hook_up {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# ============================================================================
# Objects of the base layout
# ============================================================================

# Trip registers and their next-state nets
set trip_flops {}
for {set t 0} {$t < 8} {incr t} {
  lappend trip_flops [must_inst [format {u_detection.u_voting.trip\[%d\]$_DFF_PP0_} $t]]
}
set rise_flop      [must_inst {u_detection.u_voting.trip_rise$_DFF_PP0_}]
set malformed_flop [must_inst {u_config.inc_malformed$_DFF_PP0_}]

# Write data of the control registers: VOTE_LINK has reset 0 and takes
# the held-at-zero write data bits 15:0, the same bits that the mask needs.
set write_data {}
set link_flops {}
for {set t 0} {$t < 8} {incr t} {
  set flop [must_inst [format {u_config.cfg_vote_link\[%d\]$_DFF_PP0_} $t]]
  lappend link_flops $flop
  lappend write_data [pin_net $flop D]
}

# Head word of the input buffer, which the configuration block decodes
set head_valid [pin_net [must_inst {u_input.buffer_valid\[0\]$_DFF_PP0_}] Q]
set head_bit {}
for {set bit 16} {$bit < 32} {incr bit} {
  dict set head_bit $bit [pin_net [must_inst [format {u_input.buffer_word\[%d\]$_DFFE_PP_} $bit]] Q]
}

# Reset and scan enable of the configuration block's control registers
set reset_net [pin_net [lindex $link_flops 0] RESET_B]

# ============================================================================
# Placement targets
# ============================================================================

# The mask registers and their gate sit by the other control registers,
# whose write data and clock nodes they share; the trip gating sits by the
# trip registers, and the decode by the input buffer's head word.
proc mean_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
lassign [mean_of $link_flops] mask_x mask_y
set head_insts [list [must_inst {u_input.buffer_valid\[0\]$_DFF_PP0_}]]
foreach bit {19 25 30} {
  lappend head_insts [must_inst [format {u_input.buffer_word\[%d\]$_DFFE_PP_} $bit]]
}
lassign [mean_of $head_insts] decode_x decode_y
note [format "targets: mask registers at (%.1f, %.1f), decode at (%.1f, %.1f) um" \
  [expr {double($mask_x) / $dbu}] [expr {double($mask_y) / $dbu}] \
  [expr {double($decode_x) / $dbu}] [expr {double($decode_y) / $dbu}]]

# ============================================================================
# Address decode of 0x208
# ============================================================================

# A register write (type 01) to address 0x208 at the head of the buffer:
# word bits 30, 25 and 19 set, the other bits of 31:16 clear.
set zero_bits {31 29 28 27 26 24 23 22 21 20 18 17}
set zero_nets {}
foreach group {0 1 2} {
  set gate [add_cell eco_mask_decode_zero_$group sg13g2_nor4_1 $decode_x $decode_y]
  set output [new_net eco_mask_zero_$group]
  foreach pin {A B C D} bit [lrange $zero_bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
    hook_up $gate $pin [dict get $head_bit $bit]
  }
  hook_up $gate Y $output
  lappend zero_nets $output
}
set ones [add_cell eco_mask_decode_ones sg13g2_nand4_1 $decode_x $decode_y]
set ones_net [new_net eco_mask_decode_ones_n]
hook_up $ones A $head_valid
hook_up $ones B [dict get $head_bit 30]
hook_up $ones C [dict get $head_bit 25]
hook_up $ones D [dict get $head_bit 19]
hook_up $ones Y $ones_net

set last [add_cell eco_mask_decode_bit16 sg13g2_nor2_1 $decode_x $decode_y]
set last_net [new_net eco_mask_decode_head]
hook_up $last A $ones_net
hook_up $last B [dict get $head_bit 16]
hook_up $last Y $last_net

set hit [add_cell eco_mask_decode_hit sg13g2_and4_1 $decode_x $decode_y]
set hit_net [new_net eco_mask_write]
foreach pin {A B C} net $zero_nets {
  hook_up $hit $pin $net
}
hook_up $hit D $last_net
hook_up $hit X $hit_net
note "decode: 6 cells give eco_mask_write, a register write to 0x208"

# ============================================================================
# Clock gate and mask registers
# ============================================================================

# The gate hangs on a tree node that clocks gate copies, at the same depth
# as every other gated register, and drives the eight registers itself.
# The node is the nearest one to the registers that buffers alone join to
# clk_core, with a load to spare under the fanout limit of 8.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [pin_net [$driver getInst] A]
  }
}

set node_net ""
set node_gate ""
set best 1e18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [pin_net $inst CLK]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= 8 || [clock_source $net] ne "clk_core"} {
    continue
  }
  lassign [centre $inst] cx cy
  set distance [expr {abs($cx - $mask_x) + abs($cy - $mask_y)}]
  if {$distance < $best} {
    set best $distance
    set node_gate $inst
    set node_net $net
  }
}
if {$node_net eq ""} {
  error "mask: no tree node with a load to spare"
}
set scan_enable [pin_net $node_gate SCE]
note [format "clock: gate on %s, the clock of %s with %d loads, %.1f um from the registers" \
  [$node_net getName] [$node_gate getName] [expr {[llength [$node_net getITerms]] - 1}] [expr {double($best) / $dbu}]]

set gate [add_cell {u_config.g_control\[8\].u_gate.u_cell} sg13g2_slgcp_1 $mask_x $mask_y]
set gate_output [new_net {u_config.control_clock\[8\]}]
hook_up $gate CLK $node_net
hook_up $gate GATE $hit_net
hook_up $gate SCE $scan_enable
hook_up $gate GCLK $gate_output

# A leaf buffer drives the registers, as in the tree: eight registers spread
# over some 60 um load the gate beyond the 32 fF that it drives directly
# within the 150 ps edge (a first trial gave 180 ps at the typical corner).
set leaf [add_cell clk_leaf_mask sg13g2_buf_4 $mask_x $mask_y]
set gated_clock [new_net clk_leaf_mask_net]
hook_up $leaf A $gate_output
hook_up $leaf X $gated_clock

set mask_nets {}
set mask_flops {}
for {set t 0} {$t < 8} {incr t} {
  set flop [add_cell [format {u_config.cfg_trip_mask\[%d\]$_DFF_PP0_} $t] sg13g2_sdfrbpq_1 $mask_x $mask_y]
  set q [new_net [format {u_config.cfg_trip_mask\[%d\]} $t]]
  hook_up $flop CLK $gated_clock
  hook_up $flop D [lindex $write_data $t]
  hook_up $flop RESET_B $reset_net
  hook_up $flop SCE [pin_net [lindex $link_flops $t] SCE]
  hook_up $flop Q $q
  lappend mask_nets $q
  lappend mask_flops $flop
}
note "registers: 8 scan flip-flops u_config.cfg_trip_mask\[7:0\] on gate u_config.g_control\[8\] and leaf clk_leaf_mask, reset by [$reset_net getName]"

# ============================================================================
# Trip gating
# ============================================================================

# trip[t] takes its old next state only while terminal t is open: its
# mask bit is clear and no write to 0x208 sets it in this cycle.
set gated_next {}
for {set t 0} {$t < 8} {incr t} {
  set flop [lindex $trip_flops $t]
  lassign [centre $flop] cx cy
  set blocker [add_cell eco_mask_block_$t sg13g2_a21oi_1 $cx $cy]
  set open_net [new_net eco_mask_open_$t]
  hook_up $blocker A1 $hit_net
  hook_up $blocker A2 [lindex $write_data $t]
  hook_up $blocker B1 [lindex $mask_nets $t]
  hook_up $blocker Y $open_net

  set old_next [pin_net $flop D]
  set gate [add_cell eco_mask_trip_gate_$t sg13g2_and2_1 $cx $cy]
  set next [new_net eco_mask_trip_next_$t]
  hook_up $gate A $open_net
  hook_up $gate B $old_next
  hook_up $gate X $next
  [$flop findITerm D] disconnect
  touch $old_next
  hook_up $flop D $next
  lappend gated_next $next
}
note "trip: the D input of each trip\[t\] register is its old next state, taken while terminal t is open"

# trip_rise is the OR over t of the gated next state and not trip[t],
# built anew, since the old cone took the ungated next states.
set rise_terms {}
for {set t 0} {$t < 8} {incr t} {
  set flop [lindex $trip_flops $t]
  lassign [centre $flop] cx cy
  set term [add_cell eco_mask_rise_term_$t sg13g2_nor2b_1 $cx $cy]
  set net [new_net eco_mask_rise_$t]
  hook_up $term A [pin_net $flop Q]
  hook_up $term B_N [lindex $gated_next $t]
  hook_up $term Y $net
  lappend rise_terms $net
}
lassign [centre $rise_flop] rise_x rise_y
set half_nets {}
foreach half {0 1} {
  set gate [add_cell eco_mask_rise_none_$half sg13g2_nor4_1 $rise_x $rise_y]
  set net [new_net eco_mask_rise_half_$half]
  foreach pin {A B C D} term [lrange $rise_terms [expr {4 * $half}] [expr {4 * $half + 3}]] {
    hook_up $gate $pin $term
  }
  hook_up $gate Y $net
  lappend half_nets $net
}
set any [add_cell eco_mask_rise_any sg13g2_nand2_1 $rise_x $rise_y]
set rise_next [new_net eco_mask_rise_next]
hook_up $any A [lindex $half_nets 0]
hook_up $any B [lindex $half_nets 1]
hook_up $any Y $rise_next
set old_rise [pin_net $rise_flop D]
[$rise_flop findITerm D] disconnect
touch $old_rise
hook_up $rise_flop D $rise_next
note "trip_rise: D input rebuilt from the gated next states by 11 cells"

# ============================================================================
# Malformed count
# ============================================================================

# 0x208 is mapped now: the old flag is cleared for a write to it, which
# only the write-to-unmapped term of the flag could have raised.
set old_malformed [pin_net $malformed_flop D]
lassign [centre $malformed_flop] cx cy
set gate [add_cell eco_mask_malformed_gate sg13g2_nor2b_1 $cx $cy]
set malformed_next [new_net eco_mask_malformed_next]
hook_up $gate A $hit_net
hook_up $gate B_N $old_malformed
hook_up $gate Y $malformed_next
[$malformed_flop findITerm D] disconnect
touch $old_malformed
hook_up $malformed_flop D $malformed_next
note "malformed: u_config.inc_malformed D input cleared for a write to 0x208"

# ============================================================================
# Dead logic
# ============================================================================

# Cells that drove only the old trip_rise cone are removed, driver by
# driver back from its old D net.
set removed {}
set queue [list [$old_rise getName]]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks || $driver eq "" || [$driver isDoNotTouch]} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [llength [$driver getITerms]] == 0} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend inputs $input
    }
  }
  lappend removed [list [$driver getName] [$master getName] {*}[centre $driver]]
  dict unset touched $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}
foreach item $removed {
  lassign $item name master x y
  note [format "removed: %s (%s) at (%.2f, %.2f) um, drove only the old trip_rise cone" \
    $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# Scan chains
# ============================================================================

# Mask bit t joins chain t in front of the chain's register nearest to it,
# so that the eight chains stay within one flop of each other.
# A chain runs from SCD pin to SCD pin through the flops' Q nets and any
# buffers, inverter pairs and delay cells that repair put on them.
proc next_scan_pin {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "mask: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_members {chain} {
  global block
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [next_scan_pin $net]
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }

  # The walk must end at the chain's own scan output.
  set nets [list $net]
  set ends {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {"scan_out\[$chain\]" ni $ends} {
    error "mask: chain $chain ends at [$net getName], not at scan_out\[$chain\]"
  }
  return $members
}

for {set t 0} {$t < 8} {incr t} {
  set flop [lindex $mask_flops $t]
  set members [chain_members $t]
  set before [llength $members]
  set best 1e18
  set chosen ""
  foreach member [lrange $members 1 end] {
    lassign [centre $member] cx cy
    set distance [expr {abs($cx - $mask_x) + abs($cy - $mask_y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $member
    }
  }
  set scan_in [pin_net $chosen SCD]
  [$chosen findITerm SCD] disconnect
  touch $scan_in
  hook_up $flop SCD $scan_in
  hook_up $chosen SCD [lindex $mask_nets $t]
  set after [llength [chain_members $t]]
  if {$after != $before + 1} {
    error "mask: chain $t went from $before to $after flops"
  }
  note [format "scan: chain %d, %d to %d flops, mask bit %d ahead of %s (%.1f um away)" \
    $t $before $after $t [$chosen getName] [expr {double($best) / $dbu}]]
}

# ============================================================================
# Legalisation and routing
# ============================================================================

connect_supplies
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_mask_* $name] || [string match {u_config.cfg_trip_mask*} $name]
      || $name in {{u_config.g_control\[8\].u_gate.u_cell} clk_leaf_mask}} {
    lassign [centre $inst] cx cy
    note [format "placed: %s (%s) at (%.2f, %.2f) um" $name [[$inst getMaster] getName] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    incr new_cells
  }
}
note "cells: $new_cells added, [llength $removed] removed"

write_def $build_dir/mask_placed.def

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets: [dict size $touched] base nets to route again"
foreach name [lsort [dict keys $touched]] {
  puts $log "rerouted: $name"
}

global_route -end_incremental
detailed_route -output_drc $report_dir/mask_drc.rpt -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ============================================================================
# Repairs on extracted wires
# ============================================================================

# The rounds and margins of the eco stage, whose reasons hold here too: a
# slow-corner round to 50 ps of setup and hold, and a fast-corner round
# for hold.
run_hook routed_repair [corner_rules $build_dir/rcx_slow.rules slow] 0.05 0.05 -all_gains
run_hook routed_repair [corner_rules $build_dir/rcx_fast.rules fast] 0.05
run_hook mend_wiring
connect_supplies

foreach obstruction $open_areas {
  odb::dbObstruction_destroy $obstruction
}
close $log

save_stage mask

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/mask.spef
read_corner_spef $build_dir/mask.spef
report_stage mask
