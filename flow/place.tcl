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
# Global placement
# ============================================================================

global_placement -timing_driven -density 0.70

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
check_placement

save_stage placed
