# ============================================================================
# eco.tcl  Last timing and limit repairs on the routed layout
# ============================================================================

source flow/setup.tcl
read_db $build_dir/routed.odb
load_timing 1
set_routing_layers -signal Metal1-Metal5
run_hook settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set report_dir $build_dir/reports
file mkdir $report_dir

remove_fillers
global_route -start_incremental

# Existing cells stay where they are; only the new buffers are legalised.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed [$inst getName]
  }
}

source flow/buffers.tcl

# ============================================================================
# Ports and memory enables left bare
# ============================================================================

# Placement builds these buffers, so none is expected here. A port that
# repair left on logic is buffered again.
set port_buffers   [buffer_ports]
set enable_buffers [buffer_memory_enables]
puts "eco: $port_buffers port buffers, $enable_buffers memory enable buffers added"

# ============================================================================
# Strength-1 drivers near their load limit
# ============================================================================

# The routed repair passed an sg13g2_inv_1 on 0.365 pF of wire, over the
# cell's 0.3 pF limit, where sign-off read a slew of 2.592 ns against
# 2.507 ns. A strength-1 inverter or buffer whose net, as extracted, carries
# over 90% of that limit is raised to strength 4 and its nets routed again.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco_start.spef
read_corner_spef $build_dir/eco_start.spef
set_scene func_slow
set raised_drivers 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(inv|buf)_1$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [get_property [get_nets [$net getName]] capacitance] <= 0.27} {
    continue
  }
  $inst swapMaster [$db findMaster sg13g2_${kind}_4]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set touched [$iterm getNet]
    if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL" && [$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  incr raised_drivers
}
puts "eco: $raised_drivers strength-1 drivers raised to strength 4"

# ============================================================================
# Clock tap balance
# ============================================================================

# The taps stand equally deep but differ by their wires and loads, which
# only extraction prices right: the placement estimate read the east taps
# about 0.3 ns later than the west bands, where the routed layout had them
# earlier. Each round gives every tap whose mean register arrival at the
# slow corner is over 25 ps from the median of the taps the next buffer
# size, or its stage 5 node where all of that node's taps are off the same
# way. The link tap is timed in shift mode, where it runs on clk_core.
proc tap_arrival {tap_net} {
  set sum 0.0
  set count 0
  set nets [list $tap_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
          set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
            set sum [expr {$sum + $arrival}]
            incr count
          }
        }
      }
    }
    set nets $next
  }
  expr {$count ? $sum / $count : 0.0}
}

set size_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc next_size {inst step} {
  global db size_steps
  set index [expr {[lsearch -exact $size_steps [[$inst getMaster] getName]] + $step}]
  if {$index < 0 || $index >= [llength $size_steps]} {
    return ""
  }
  return [$db findMaster [lindex $size_steps $index]]
}

# Taps drive the tree buffers; the link tap is timed in shift mode.
set balance_taps {}
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {[llength [lsearch -all -glob [lmap iterm [$output getITerms] { [$iterm getInst] getName }] clk_tree_*]]} {
    lappend balance_taps [list $inst [expr {[$inst getName] eq "clk_trunk_link" ? "shift_slow" : "func_slow"}]]
  }
}

proc measure_taps {} {
  global balance_taps arrival
  foreach tap $balance_taps {
    lassign $tap inst scene
    set_scene $scene
    set arrival($inst) [tap_arrival [[$inst findITerm X] getNet]]
  }
  set_scene func_slow
}

set trunk_changed {}
set tolerance 0.025
for {set round 0} {$round < 4} {incr round} {
  measure_taps
  set values [lsort -real [lmap tap $balance_taps { set arrival([lindex $tap 0]) }]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  puts [format "eco: tap balance round %d, taps from %.3f to %.3f ns, median %.3f" \
    $round [lindex $values 0] [lindex $values end] $median]

  # Direction of each tap: +1 to make faster, -1 to make slower
  set direction {}
  foreach tap $balance_taps {
    set inst [lindex $tap 0]
    set offset [expr {$arrival($inst) - $median}]
    if {abs($offset) > $tolerance} {
      dict set direction $inst [expr {$offset > 0 ? 1 : -1}]
    }
  }
  if {![dict size $direction]} {
    break
  }
  set by_node {}
  foreach tap $balance_taps {
    set inst [lindex $tap 0]
    dict lappend by_node [[[$inst findITerm A] getNet] getFirstOutput] $inst
  }
  set changes 0
  dict for {node_output taps_of_node} $by_node {
    set node [$node_output getInst]
    set steps [lsort -unique [lmap inst $taps_of_node {
      expr {[dict exists $direction $inst] ? [dict get $direction $inst] : 0}
    }]]
    set resized {}
    if {[llength $steps] == 1 && $steps != 0 && [llength $taps_of_node] > 1
        && [string match clk_trunk_* [$node getName]] && [next_size $node $steps] ne ""} {
      lappend resized [list $node $steps]
    } else {
      foreach inst $taps_of_node {
        if {[dict exists $direction $inst] && [next_size $inst [dict get $direction $inst]] ne ""} {
          lappend resized [list $inst [dict get $direction $inst]]
        }
      }
    }
    foreach item $resized {
      lassign $item inst step
      $inst setDoNotTouch 0
      $inst swapMaster [next_size $inst $step]
      $inst setDoNotTouch 1
      dict set trunk_changed [$inst getName] 1
      incr changes
    }
  }
  puts "eco: $changes trunk buffers resized"
  if {!$changes} {
    break
  }
}

# Resized trunk cells are legalised and their nets routed again.
foreach name [dict keys $trunk_changed] {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ============================================================================
# Buffers that timing and limits do not need
# ============================================================================

# A repair buffer on a data net is taken out where the net that its removal
# leaves, counted with every removal before it, stays within the fanout
# limit and half of the 0.3 pF load limit of the kit's cells, and the
# paths through it keep 0.3 ns of setup slack and 0.1 ns of hold slack in
# every mode, as extracted. The margins cover a buffer's delay and the slew
# that the driver's longer wire adds. The last repairs below mend any path
# or limit that a removal breaks, with the fewest cells.
set repair_names {^(rebuffer|split|load_slew|fanout|max_cap|wire|buffer)\d+$}
set fanout_limit 8
set load_limit   0.15

proc worst_slack {pin side scenes} {
  set worst 1e9
  foreach scene $scenes {
    set_scene $scene
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Nets joined by removals, each counted by its sinks and its extracted load
proc joined {name} {
  global join_parent
  while {[dict exists $join_parent $name]} {
    set name [dict get $join_parent $name]
  }
  return $name
}
proc net_sinks {name} {
  global join_sinks block
  if {![dict exists $join_sinks $name]} {
    set net [$block findNet $name]
    dict set join_sinks $name [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
  }
  return [dict get $join_sinks $name]
}
proc net_load {name} {
  global join_load
  if {![dict exists $join_load $name]} {
    dict set join_load $name [get_property [get_nets $name] capacitance]
  }
  return [dict get $join_load $name]
}

set join_parent {}
set join_sinks  {}
set join_load   {}
set candidates 0
set removable {}
set_scene func_slow
foreach inst [$block getInsts] {
  if {![regexp $repair_names [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]
      || [$input getFirstOutput] eq "NULL"} {
    continue
  }
  incr candidates
  set upper [joined [$input getName]]
  set lower [joined [$output getName]]
  set sinks [expr {[net_sinks $upper] - 1 + [net_sinks $lower]}]
  set load  [expr {[net_load $upper] + [net_load $lower]}]
  if {$upper eq $lower || $sinks > $fanout_limit || $load > $load_limit} {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  if {[worst_slack $pin max {func_slow shift_slow bist_slow}] < 0.3
      || [worst_slack $pin min {func_fast shift_fast bist_fast}] < 0.1} {
    set_scene func_slow
    continue
  }
  set_scene func_slow
  dict set join_parent $lower $upper
  dict set join_sinks $upper $sinks
  dict set join_load $upper $load
  lappend removable [list [$inst getName] [$input getName] [$output getName]]
}

foreach item $removable {
  [$block findInst [lindex $item 0]] setPlacementStatus PLACED
}
if {[llength $removable]} {
  remove_buffers {*}[lmap item $removable { lindex $item 0 }]
}
foreach item $removable {
  foreach name [lrange $item 1 2] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $removable] of $candidates repair buffers removed"

# ============================================================================
# Legalisation and routing
# ============================================================================

connect_supplies
detailed_placement
foreach name [dict keys $trunk_changed] {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

global_route -end_incremental
if {$port_buffers + $enable_buffers + $raised_drivers + [dict size $trunk_changed] + [llength $removable] > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement

# ============================================================================
# Last repairs
# ============================================================================

# The routed stage repairs to zero slack on slow-corner extraction and
# stops where a round gains little. This round asks 50 ps more of setup
# and hold and takes any gain, because a rerun at another thread count
# read 20 ps short, and sign-off adds its own fill.
run_hook routed_repair [corner_rules $build_dir/rcx_slow.rules slow] 0.05 0.05 -all_gains

# Extracted at the slow corner's capacitance, the fast corner's hold reads
# late: run r13f ended with an SRAM data input at 0 ps of hold at the fast
# corner. A last round extracts at the fast corner's capacitance, where
# setup only reads better, and repairs hold to 50 ps.
run_hook routed_repair [corner_rules $build_dir/rcx_fast.rules fast] 0.05

# Rerouting after the removals above left rings of Metal1 wire in runs r13c
# and r13i; they are mended here.
run_hook mend_wiring
connect_supplies

# ============================================================================
# Extracted timing
# ============================================================================

save_stage eco

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_corner_spef $build_dir/eco.spef
report_stage eco
