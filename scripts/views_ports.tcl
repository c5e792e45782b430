# ============================================================================
# views_ports.tcl  Port timing of the block or of its model
# ============================================================================
#
# Run by make check-views from the project root, with BUILD_DIR,
# VIEW_CORNER, PORTS_SIDE (block or model), PORTS_OUT and PORTS_LIB.

source scripts/views_slack.tcl
set corner   $::env(VIEW_CORNER)
set side     $::env(PORTS_SIDE)
set view_dir $::env(BUILD_DIR)/views

# ============================================================================
# Design
# ============================================================================

# The block is the hand-off netlist with the hand-off parasitics of the
# corner. The model stands alone in a wrapper with the block's ports.
if {$side eq "block"} {
  source flow/setup.tcl
  read_verilog $view_dir/twfd.v
  link_design twfd
} else {
  read_liberty $::env(PORTS_LIB)
  set netlist [open $view_dir/twfd.v]
  set header ""
  while {[gets $netlist line] >= 0 && ![string match "*wire *" $line]} {
    append header $line \n
  }
  close $netlist

  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $header]
  set names {}
  foreach declaration $declarations {
    lappend names [string trimright [lindex $declaration end] ";"]
  }
  set wrapper [file join [file dirname $::env(PORTS_OUT)] wrapper_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module twfd_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  set connections [lmap name $names { format ".%s(%s)" $name $name }]
  puts $channel "  twfd u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design twfd_wrapper
}

# ============================================================================
# Port timing
# ============================================================================

probe_constraints
if {$side eq "block"} {
  read_spef $view_dir/twfd_$corner.spef
}
write_port_slacks $::env(PORTS_OUT)
puts "views_ports: $side at the $corner corner, [llength [probe_ports]] ports"
