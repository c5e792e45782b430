# ============================================================================
# setup.tcl  Kit views, modes and corners for every layout step
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design   twfd
set sdc_file constraints/twfd.sdc
set modes    {func shift bist}

# ============================================================================
# Physical views
# ============================================================================

# The SRAM views come from the kit, not from the flow platform, whose
# Liberty copies give A_DOUT a max_capacitance of 6.4e-14 pF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_kit/lef/$master.lef
}

# Cut resistance as the technology LEF states it, before any database or
# setRC.tcl changes it
set cut_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend cut_ohms [$layer getName] [$layer getResistance]
  }
}

# ============================================================================
# Timing views
# ============================================================================

# A session for one corner's views loads only that corner's libraries.
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(slow) $sram_kit/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $sram_kit/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

# ============================================================================
# Cells and wires
# ============================================================================

# Same cells as synthesis bars, and the IO pads.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Every mode is timed at both corners, so that repair sees the shift and
# BIST paths that case analysis hides in func. Port budgets count from the
# mean clock arrival once the tree is built, so the constraints are read
# again after it.
proc read_constraints {} {
  global sdc_file modes
  foreach mode $modes {
    set ::MODE $mode
    read_sdc -mode $mode $sdc_file
  }
  unset ::MODE
  set_mode func
}

proc load_timing {{tree_built 0}} {
  global platform modes corners corner_libs
  set ::clock_tree_built $tree_built
  read_constraints
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_mode func
  calibrate_rc
}

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off extracts with the platform's nominal rules, then scales every
# capacitance by the kit's spread for the corner, and prices each cut at
# the technology LEF's resistance. The platform's setRC.tcl gives the cuts
# a tenth of that, which made long detours through the centre channel read
# about 0.9 ns fast. Estimates and extraction follow sign-off here.
set rc_rules $platform/rcx_patterns.rules
set cap_scale(slow) 1.12
set cap_scale(fast) 0.88

proc calibrate_rc {} {
  global platform modes corners cap_scale cut_ohms
  source $platform/setRC.tcl
  foreach {name ohms} $cut_ohms {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  }

  # Wire values of setRC.tcl again for each scene, capacitance scaled
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach mode $modes {
    foreach corner $corners {
      foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance} $line]} {
          continue
        }
        set index [expr {[lsearch -exact $line -capacitance] + 1}]
        set words [lreplace $line $index $index [expr {[lindex $line $index] * $cap_scale($corner)}]]
        {*}$words -corner ${mode}_$corner
      }
      foreach {name ohms} $cut_ohms {
        set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] -corner ${mode}_$corner
      }
    }
  }
}

# Extraction rules with capacitance scaled for a corner: the slow one,
# where setup is judged, or the fast one for hold. Coupling and fringe
# columns are scaled, resistance is not.
proc corner_rules {path corner} {
  global rc_rules cap_scale
  set input [open $rc_rules]
  set output [open $path w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal \d+ (\w+)} $line -> kind]} {
      set scaled [expr {$kind ne "RESOVER"}]
    } elseif {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $cap_scale($corner)}] \
        [expr {$fringe * $cap_scale($corner)}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $path
}

# Extracted parasitics for each scene from one nominal extraction, written
# as sign-off does: the SPEF's capacitance unit carries the corner spread.
proc read_corner_spef {spef} {
  global modes corners cap_scale
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $cap_scale($corner) PF/" $spef > $scaled
    foreach mode $modes {
      read_spef -corner ${mode}_$corner $scaled
    }
  }
}

# Supplies of cells, fill and macros
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
}

# Worst and total slack by scene, clock spread and cell use, in ns
proc report_stage {name} {
  global build_dir
  set report_dir $build_dir/reports
  file mkdir $report_dir
  set channel [open $report_dir/${name}_summary.txt w]
  puts $channel [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set row [list [$scene name]]
    foreach side {max min} {
      lappend row [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      lappend row [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $channel [format "%-12s %10.3f %10.3f %10.3f %10.3f" {*}$row]
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts $channel [format "%-12s %10.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
  close $channel

  report_clock_skew -digits 3              >  $report_dir/${name}_clocks.txt
  report_clock_skew -hold -digits 3        >> $report_dir/${name}_clocks.txt
  report_clock_latency -digits 3           >> $report_dir/${name}_clocks.txt
  report_checks -scenes {func_slow shift_slow bist_slow} -path_delay max -group_path_count 10 \
    -fields {slew cap fanout} -digits 3    >  $report_dir/${name}_setup.rpt
  report_checks -scenes {func_fast shift_fast bist_fast} -path_delay min -group_path_count 10 \
    -fields {slew cap fanout} -digits 3    >  $report_dir/${name}_hold.rpt
  puts [exec cat $report_dir/${name}_summary.txt]
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Tool-specific settings and checks, where the make include names them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name args} {
  if {[llength [info procs hook_$name]]} {
    return [hook_$name {*}$args]
  }
  return ""
}

# A rerun of a stage gives the same layout only with the same count, so
# the Makefile pins it for every stage.
if {![info exists ::env(THREADS)]} {
  error "setup: THREADS is not set; run the stages through make"
}
set_thread_count $::env(THREADS)

set build_dir build/twfd
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir
