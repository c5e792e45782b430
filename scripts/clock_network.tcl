# ============================================================================
# clock_network.tcl  Clock cells by depth, kind and load
# ============================================================================
#
# openroad -exit scripts/clock_network.tcl, with CLOCK_DEF and FLOW_HOME,
# PDK_ROOT set. Writes the report to standard output.

foreach name {CLOCK_DEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  clock_network: $name is not set or missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set fanout_limit 8

# ============================================================================
# Walk from the clock ports
# ============================================================================

# A clock cell passes the clock from the input named here to its output.
proc clock_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
    return [list buffer [$inst findITerm X]]
  }
  if {[string match sg13g2_inv_* $master] && $pin eq "A"} {
    return [list inverter [$inst findITerm Y]]
  }
  if {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
    return [list gate [$inst findITerm GCLK]]
  }
  if {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
    return [list mux [$inst findITerm X]]
  }
  return {}
}

# Per clock cell: depth, kind, master, sinks driven, clock cells driven and
# the parent clock cell
set cells {}
set queue {}
foreach port {clk_core clk_link} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] 0 $port]
  }
}
set total_sinks 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth parent
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set passed [clock_output $iterm]
    if {[llength $passed]} {
      lassign $passed kind output
      set inst [$iterm getInst]
      if {[dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst [dict create depth [expr {$depth + 1}] kind $kind \
        master [[$inst getMaster] getName] sinks 0 children 0 parent $parent]
      if {[dict exists $cells $parent]} {
        dict set cells $parent children [expr {[dict get $cells $parent children] + 1}]
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] $inst]
      }
    } else {
      incr total_sinks
      if {[dict exists $cells $parent]} {
        dict set cells $parent sinks [expr {[dict get $cells $parent sinks] + 1}]
      }
    }
  }
}

# Sinks below each cell, added up from the leaves
set below {}
dict for {inst info} $cells {
  dict set below $inst [dict get $info sinks]
}
set by_depth [lsort -integer -decreasing -index 1 [lmap inst [dict keys $cells] {
  list $inst [dict get $cells $inst depth]
}]]
foreach entry $by_depth {
  set inst [lindex $entry 0]
  set parent [dict get $cells $inst parent]
  if {[dict exists $below $parent]} {
    dict set below $parent [expr {[dict get $below $parent] + [dict get $below $inst]}]
  }
}

# ============================================================================
# Report
# ============================================================================

puts "clock_network: $::env(CLOCK_DEF)"
puts [format "%-28s %8d" "clock cells" [dict size $cells]]
puts [format "%-28s %8d" "sinks" $total_sinks]

# Cells at each depth from the port, by kind
set kinds {buffer inverter gate mux}
set depths {}
dict for {inst info} $cells {
  set key [list [dict get $info depth] [dict get $info kind]]
  dict incr depths $key
}
puts ""
puts [format "%-6s %8s %8s %8s %8s" depth {*}$kinds]
set deepest [tcl::mathfunc::max {*}[lmap key [dict keys $depths] { lindex $key 0 }]]
for {set depth 1} {$depth <= $deepest} {incr depth} {
  set row [list $depth]
  foreach kind $kinds {
    lappend row [expr {[dict exists $depths [list $depth $kind]] ? [dict get $depths [list $depth $kind]] : 0}]
  }
  puts [format "%-6s %8d %8d %8d %8d" {*}$row]
}

# Leaf drivers and their sinks
set leaves 0
set leaf_sinks 0
set histogram {}
set over_limit 0
dict for {inst info} $cells {
  set sinks [dict get $info sinks]
  if {$sinks == 0} {
    continue
  }
  incr leaves
  incr leaf_sinks $sinks
  set bin [expr {$sinks > 8 ? "9+" : $sinks}]
  dict incr histogram $bin
  if {$sinks + [dict get $info children] > $fanout_limit} {
    incr over_limit
  }
}
puts ""
puts [format "%-28s %8d" "leaf drivers" $leaves]
puts [format "%-28s %8.2f" "sinks per leaf driver" [expr {$leaves ? double($leaf_sinks) / $leaves : 0}]]
puts [format "%-28s %8d" "drivers over fanout $fanout_limit" $over_limit]
foreach bin {1 2 3 4 5 6 7 8 9+} {
  puts [format "  %-26s %8d" "$bin sinks" [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]]
}

# A buffer whose parent has no more than the fanout limit of sinks below
# it could be left out: the parent can drive those sinks itself.
set needless 0
set needless_by_kind {}
dict for {inst info} $cells {
  if {[dict get $info kind] ne "buffer"} {
    continue
  }
  set parent [dict get $info parent]
  if {![dict exists $cells $parent]} {
    continue
  }
  if {[dict get $below $parent] <= $fanout_limit} {
    incr needless
    dict incr needless_by_kind [dict get $cells $parent kind]
  }
}
puts ""
puts [format "%-28s %8d" "buffers below a driver of <= $fanout_limit sinks" $needless]
dict for {kind count} $needless_by_kind {
  puts [format "  %-26s %8d" "below a $kind" $count]
}

# Gates and group drivers by sinks below them
set gate_sizes {}
dict for {inst info} $cells {
  if {[dict get $info kind] eq "gate"} {
    set sinks [dict get $below $inst]
    set bin [expr {$sinks <= 8 ? "1-8" : ($sinks <= 16 ? "9-16" : ($sinks <= 32 ? "17-32" : "33+"))}]
    dict incr gate_sizes $bin
  }
}
puts ""
puts "gates by sinks below them"
foreach bin {1-8 9-16 17-32 33+} {
  puts [format "  %-26s %8d" $bin [expr {[dict exists $gate_sizes $bin] ? [dict get $gate_sizes $bin] : 0}]]
}

# Trunk pad chains
set pads [llength [lsearch -all -glob [lmap inst [dict keys $cells] { $inst getName }] clk_pad_*]]
puts ""
puts [format "%-28s %8d" "trunk pad cells" $pads]
