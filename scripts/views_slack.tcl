# ============================================================================
# views_slack.tcl  Worst slacks of a mode and port timing
# ============================================================================

proc find_scene {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

# Worst slack of the paths that start at a data input or end at an output,
# in ns
proc worst_port_slack {scene side} {
  set worst 1e30
  foreach selection [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    with_output_to_variable text [list report_checks -scenes $scene {*}$selection \
      -path_delay $side -format slack_only -digits 6]
    foreach {line value} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text] {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

# One line a side: mode, side, worst slack of all paths and of port paths
proc write_mode_slacks {channel mode scene} {
  foreach side {max min} {
    puts $channel [format "%-6s %-4s %12.6f %12.6f" $mode $side \
      [expr {1e9 * [sta::worst_slack_scene [find_scene $scene] $side]}] \
      [worst_port_slack $scene $side]]
  }
}

# ============================================================================
# Port probe
# ============================================================================

# Clocks of the func mode at the ports and zero budgets, so that the slack
# at each port is set by the block's own arcs. Both sides take propagated
# clocks, since the model gives its insertion delay as clock tree arcs, and
# the project's derates, since the model's delay arcs are written underated.
# The crossing bounds of the project are left out on both sides, because
# the model drops every exception with -to.
proc probe_constraints {} {
  create_clock -name clk_core -period 6.25 [get_ports clk_core]
  create_clock -name clk_link -period 8.0  [get_ports clk_link]
  foreach clock_name {clk_core clk_link} {
    set period [get_property [get_clocks $clock_name] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock_name]
    set_clock_uncertainty -hold  0.05                    [get_clocks $clock_name]
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05

  # Static mode pins of func
  foreach pin {test_mode scan_en bist_mode} {
    set_case_analysis 0 [get_ports $pin]
  }

  set_load 0.020 [all_outputs]
  foreach port [probe_ports] {
    lassign $port name direction clock_name
    if {$direction eq "input"} {
      set_input_delay  0.0 -clock $clock_name [get_ports $name]
    } else {
      set_output_delay 0.0 -clock $clock_name [get_ports $name]
    }
  }
}

# Data ports with their clock: the link ports on clk_link, the rest on
# clk_core. Clocks, resets and mode pins are left out.
proc probe_ports {} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(rst_core_n|rst_link_n|test_mode|scan_en|bist_mode)$} $name]} {
      continue
    }
    set clock_name [expr {[string match lnk_* $name] ? "clk_link" : "clk_core"}]
    lappend ports [list $name [get_property $port direction] $clock_name]
  }
  return $ports
}

# Port, direction, clock and the setup and hold slack at the port, in ns
proc write_port_slacks {path} {
  set channel [open $path w]
  foreach port [probe_ports] {
    lassign $port name direction clock_name
    set row [list $name $direction $clock_name]
    foreach side {max min} {
      set slack [get_property [get_ports $name] slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack inf
      }
      lappend row $slack
    }
    puts $channel [join $row " "]
  }
  close $channel
}
