# ============================================================================
# final.tcl  Hand-off database, netlist, checks and extracted timing
# ============================================================================

source flow/setup.tcl

# The stage read: eco, unless FINAL_FROM names another
set final_from eco
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
}
read_db $build_dir/$final_from.odb
load_timing 1

set final_dir  $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

# ============================================================================
# Hand-off files
# ============================================================================

# Written before extraction, which drops the router's patches from the
# database.
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_supplies.v

# ============================================================================
# Layout checks
# ============================================================================

set block [ord::get_db_block]

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Supply pins left without a net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$iterm getName]
    }
  }
}

# Macros and cells on legal sites, inside the die, without overlaps
set placement_faults [catch {check_placement -verbose} placement_message]

set router_markers [run_hook router_markers $report_dir/final_drc.rpt]
if {$router_markers eq "" && [file exists $report_dir/route_drc.rpt]} {
  set router_markers [llength [regexp -all -inline -line {^violation type:} \
    [exec cat $report_dir/route_drc.rpt]]]
}
set wiring_faults [run_hook wiring_faults]

set checks [open $report_dir/final_checks.txt w]
puts $checks [format "%-24s %8d" unrouted_nets   [llength $unrouted]]
puts $checks [format "%-24s %8d" floating_supply [llength $floating]]
puts $checks [format "%-24s %8d" placement_fault $placement_faults]
puts $checks [format "%-24s %8d" router_markers  $router_markers]
if {$wiring_faults ne ""} {
  puts $checks [format "%-24s %8d" wiring_faults $wiring_faults]
}
foreach name [lrange $unrouted 0 9] {
  puts $checks "unrouted $name"
}
foreach name [lrange $floating 0 9] {
  puts $checks "floating $name"
}
close $checks

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design.spef
read_corner_spef $final_dir/$design.spef
report_stage final

check_setup -verbose -unconstrained_endpoints > $report_dir/final_unconstrained.txt
