# ============================================================================
# views.tcl  Abstract, timing model, parasitics and constraints of one corner
# ============================================================================

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final/$design.odb

# ============================================================================
# Constraints
# ============================================================================

# The model is written from the func constraints without the port drivers:
# a driving cell on the clock port would be counted into every arc, and the
# parent level sets its own drivers.
set source_channel [open $sdc_file r]
set lines [split [read $source_channel] \n]
close $source_channel
set model_sdc $view_dir/${design}_model.sdc
set model_channel [open $model_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $model_channel $line
  }
}
close $model_channel

set ::clock_tree_built 1
set ::MODE func
read_sdc -mode func $model_sdc
define_scene func_$corner -mode func -liberty $corner_libs($corner)
source $platform/setRC.tcl

# ============================================================================
# Parasitics and model
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -scene func_$corner -library_name ${design}_$corner \
  $view_dir/${design}_$corner.lib

# ============================================================================
# Corner-free views
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_sdc -map_hpins $view_dir/$design.sdc
}
