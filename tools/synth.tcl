# ============================================================================
# synth.tcl  gatesyn synthesis of twfd at the slow corner
# ============================================================================

lassign $argv file_list sdc_file out_dir threads
if {$threads eq ""} {
  set threads 4
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first library sets the units. The SRAM
# views are the kit's, since the platform's Liberty copies give A_DOUT a
# max_capacitance of 6.4e-14 pF.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macro_names {
  read_liberty $sram_kit/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_names {
  read_lef $sram_kit/lef/$macro.lef
}

# The ICG without test enable, the bus holder and the double-strength reset
# flop have no place in a scan design. IO pads must never serve as buffers.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

set_thread_count $threads

# ============================================================================
# Design
# ============================================================================

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_channel

# Registers pair by name with the RTL, so that the sign-off RTL check and the
# equivalence checker can follow every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the clock gates that the RTL instantiates, each with scan_en on SCE.
set_clock_gating -off

read_rtl -top twfd {*}$sources
link_design twfd

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Build
# ============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/twfd.v
report_results                        > $out_dir/results.rpt
report_checks -path_count 20          > $out_dir/timing.rpt
report_design_area                    > $out_dir/area.rpt
stat                                  > $out_dir/cells.rpt

# ============================================================================
# Registers by unit
# ============================================================================

# The netlist is flat and only registers keep their RTL names, so the count
# by unit here is of registers. Cells by unit come from the netlist.
set units {}
foreach cell [get_cells *] {
  if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
    continue
  }
  set parts [split [get_full_name $cell] .]
  if {[llength $parts] < 2} {
    continue
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_filter" && [string match g_level* [lindex $parts 1]]} {
    set unit [join [lrange $parts 0 1] .]
  }
  dict incr units $unit
}
set unit_channel [open $out_dir/registers.rpt w]
puts $unit_channel [format "%-32s %8s" unit registers]
foreach unit [lsort [dict keys $units]] {
  puts $unit_channel [format "%-32s %8d" $unit [dict get $units $unit]]
}
close $unit_channel
