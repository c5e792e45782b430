# ============================================================================
# views_readback.tcl  Hand-off constraints read back on netlist and SPEF
# ============================================================================
#
# Run by make check-views from the project root, with BUILD_DIR and
# VIEW_CORNER.

source flow/setup.tcl
source scripts/views_slack.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views

read_verilog $view_dir/$design.v
link_design $design

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The constraints are read ahead of the parasitics, since a port load set
# after them is timed wrongly.
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  set sdc $view_dir/${design}_${mode}_$corner.sdc
  puts "views_readback: reading $sdc"
  read_sdc -mode $mode $sdc
  puts "views_readback: read $sdc"
}
foreach mode $modes {
  read_spef -corner ${mode}_$corner $view_dir/${design}_$corner.spef
}

# ============================================================================
# Slacks
# ============================================================================

set channel [open $view_dir/staging/readback_$corner.txt w]
foreach mode $modes {
  write_mode_slacks $channel $mode ${mode}_$corner
}
close $channel
