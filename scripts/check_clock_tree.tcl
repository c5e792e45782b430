# ============================================================================
# check_clock_tree.tcl  Clock skew and insertion delay per mode and corner
# ============================================================================
#
# openroad -exit scripts/check_clock_tree.tcl, with CLOCK_DEF, CLOCK_SPEF
# (of the corner), CLOCK_MODE (func, shift or bist; func if unset),
# CLOCK_CORNER (slow or fast; slow if unset) and, to apply an edit first,
# CLOCK_EDIT. The limits are judged at the slow corner; the fast corner's
# figures are reported only.

set skew_limit      0.6
set insertion_limit 3.0
set root_fanout     32
set failures        0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach name {CLOCK_DEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  check_clock_tree: $name is not set or missing"
    exit 1
  }
}

# ============================================================================
# Design and corner
# ============================================================================

set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
}
set cell_corner(slow)  slow_1p08V_125C
set cell_corner(fast)  fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
if {![info exists cell_corner($corner)]} {
  puts "FAIL  check_clock_tree: unknown corner $corner"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
  read_liberty $sram_kit/lib/${master}_$macro_corner($corner).lib
}
read_def $::env(CLOCK_DEF)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

set ::clock_tree_built 1
set mode func
if {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) ne ""} {
  set mode $::env(CLOCK_MODE)
}
set ::env(MODE) $mode
read_sdc constraints/twfd.sdc

# The tree is judged on its own delays, so the OCV derate of the SDC is
# taken off here. Timing sign-off applies it to the paths.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "FAIL  check_clock_tree: missing $::env(CLOCK_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "check_clock_tree: $::env(CLOCK_DEF), $mode mode, $corner corner, $parasitics"

# ============================================================================
# Arrivals per clock
# ============================================================================

# Register and macro clock pins reached by the clock alone. A pin that
# sees another clock too is listed apart, since its arrival may be the other
# clock's.
proc clock_sinks {clock} {
  global mixed
  set candidates [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} {
        lappend candidates $pin
      }
    }
  }
  set sinks {}
  set mixed($clock) {}
  foreach pin [lsort -unique $candidates] {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clocks eq [list $clock]} {
      lappend sinks $pin
    } elseif {$clock in $clocks} {
      lappend mixed($clock) [get_full_name $pin]
    }
  }
  return $sinks
}

# Latest and earliest rising clock arrival over every sink
proc measure {clock} {
  set sinks [clock_sinks $clock]
  set latest  -1e30
  set earliest 1e30
  set latest_pin  ""
  set earliest_pin ""
  set missing {}
  set names {}
  foreach pin $sinks {
    lappend names [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  return [list [llength $sinks] $latest $latest_pin $earliest $earliest_pin $missing $names]
}

proc report_clock {clock} {
  lassign [measure $clock] count latest latest_pin earliest earliest_pin missing sinks
  set macros [llength [lsearch -all $sinks */A_CLK]]
  puts [format "%-10s %6d sinks, %d macro clock pins" $clock $count $macros]
  if {$count == 0 || $latest_pin eq ""} {
    return [list $count 0 0 $missing]
  }
  puts [format "  %-14s %7.3f ns  %s" "latest"  $latest  $latest_pin]
  puts [format "  %-14s %7.3f ns  %s" "earliest" $earliest $earliest_pin]
  puts [format "  %-14s %7.3f ns" "skew" [expr {$latest - $earliest}]]
  return [list $count $latest [expr {$latest - $earliest}] $missing]
}

# A clock port that still fans out to its sinks directly has no tree.
proc root_loads {clock_port} {
  set port [[ord::get_db_block] findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return 0
  }
  return [llength [[$port getNet] getITerms]]
}

# ============================================================================
# Limits
# ============================================================================

lassign [report_clock clk_core] count insertion skew missing
set loads [root_loads clk_core]
judge [expr {$loads <= $root_fanout}] [format "clk_core tree: port net drives %d pins (no tree above %d)" $loads $root_fanout]
judge [expr {$count > 0}] "clk_core sinks: $count"
judge [expr {[llength $missing] == 0}] "clk_core arrivals: [llength $missing] sinks without one [lrange $missing 0 2]"
judge [expr {[llength $mixed(clk_core)] == 0}] "clk_core alone: [llength $mixed(clk_core)] sinks see another clock too [lrange $mixed(clk_core) 0 2]"
if {$corner eq "slow"} {
  judge [expr {$insertion <= $insertion_limit}] [format "clk_core insertion delay %.3f ns (limit %.1f)" $insertion $insertion_limit]
  judge [expr {$skew <= $skew_limit}] [format "clk_core skew %.3f ns (limit %.1f)" $skew $skew_limit]
} else {
  puts [format "INFO  clk_core insertion delay %.3f ns, skew %.3f ns at the %s corner" $insertion $skew $corner]
}
judge [string match "SPEF *" $parasitics] "parasitics: $parasitics"

# In shift mode the link registers are on clk_core and no link clock exists.
if {[llength [get_clocks -quiet clk_link]]} {
  lassign [report_clock clk_link] count insertion skew missing
  puts [format "INFO  clk_link insertion delay %.3f ns, skew %.3f ns, %d sinks, port net drives %d pins" \
    $insertion $skew $count [root_loads clk_link]]
}

# Worst clock slew at the sinks and gates. The Liberty limits on every pin
# are judged by the sign-off electrical check; this line shows the margin.
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == CLK"]] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "INFO  worst clock slew at a sink or gate %.3f ns at %s" $worst_slew $worst_pin]

if {$failures} {
  puts "check_clock_tree: FAIL $failures checks"
  exit 1
}
puts "check_clock_tree: PASS"
