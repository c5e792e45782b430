# ============================================================================
# views.tcl  Timing model, constraints, abstract and netlist of one corner
# ============================================================================

source flow/setup.tcl
source scripts/views_slack.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
set work_dir $view_dir/staging
file mkdir $work_dir

read_db $build_dir/final/$design.odb

# ============================================================================
# Scenes and parasitics
# ============================================================================

# The model is written from the func constraints without the port drivers.
# A driving cell on the clock port would be counted into every arc, and the
# parent level sets its own drivers.
set model_sdc $work_dir/${design}_model.sdc
set source_channel [open $sdc_file]
set model_channel  [open $model_sdc w]
foreach line [split [read $source_channel] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $model_channel $line
  }
}
close $source_channel
close $model_channel

# Every scene takes the corner's parasitics, the model scene too. The SPEF
# is read again after the constraints, because a port load set after the
# parasitics is timed wrongly until they are read again.
proc read_view_spef {} {
  global build_dir design corner
  read_corner_spef $build_dir/final/$design.spef
  read_spef -corner model_$corner $build_dir/final/${design}_$corner.spef
}

# Each mode's scene is defined and given its parasitics just before its
# constraints are read, as sign-off reads them, so that each port budget
# takes its reference register at this corner. The budget helper looks at
# every scene defined so far, and a budget read with the func or shift
# scene present took, in bist, a register whose gate bist mode holds
# closed, or a link register that clk_core reaches in shift only. Bist is
# therefore read first and shift last.
set ::clock_tree_built 1
foreach mode [concat bist [lsearch -all -inline -not -exact $modes bist] model] {
  if {$mode eq "shift"} {
    continue
  }
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  read_spef -corner ${mode}_$corner $build_dir/final/${design}_$corner.spef
  set ::MODE [expr {$mode eq "model" ? "func" : $mode}]
  read_sdc -mode $mode [expr {$mode eq "model" ? $model_sdc : $sdc_file}]
}
set_mode shift
define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
read_spef -corner shift_$corner $build_dir/final/${design}_$corner.spef
set ::MODE shift
read_sdc -mode shift $sdc_file
unset ::MODE
set_mode func
calibrate_rc
read_view_spef

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -scene model_$corner -library_name ${design}_$corner \
  $work_dir/${design}_$corner.lib

# ============================================================================
# Constraints of each mode
# ============================================================================

# The written constraints keep the reference registers of the port budgets.
# Their clock arrivals at this corner go beside them, and
# scripts/views_sdc.py turns each budget into a plain number.
proc rising_arrival {clock_name pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "views: no rising arrival of $clock_name at $pin_name in $scene"
  }
  list $early $late
}

set slack_channel [open $work_dir/slacks_$corner.txt w]
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  set raw_sdc $work_dir/${design}_${mode}_$corner.sdc
  write_sdc -mode $mode -digits 6 $raw_sdc

  set channel [open $raw_sdc]
  set budgets [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]]
  close $channel
  set references [dict create]
  foreach {match clock_name pin_name} $budgets {
    dict set references "$clock_name $pin_name" 1
  }
  set arrival_channel [open $work_dir/arrivals_${mode}_$corner.txt w]
  foreach reference [dict keys $references] {
    lassign $reference clock_name pin_name
    puts $arrival_channel "$clock_name $pin_name [rising_arrival $clock_name $pin_name $scene]"
  }
  close $arrival_channel

  write_mode_slacks $slack_channel $mode $scene
}
close $slack_channel

# ============================================================================
# Abstract
# ============================================================================

# The keep-out is the box that carries a routing obstruction on each of
# Metal1 to Metal4.
proc keepout_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layers {Metal1 Metal2 Metal3 Metal4}
  set count [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set key [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
    dict incr count $key
  }
  dict for {key number} $count {
    if {$number == [llength $layers]} {
      return $key
    }
  }
  error "views: no obstruction on all of $layers"
}

# The merged abstract closes the keep-out on every layer. It is written
# again with the shapes as drawn, and scripts/views_abstract.py takes the
# keep-out's upper layers from that one.
if {$corner eq "slow"} {
  write_abstract_lef $work_dir/${design}_merged.lef
  write_abstract_lef -bloat_factor 1 $work_dir/${design}_exact.lef
  set keepout [keepout_box]
  puts [exec python3 scripts/views_abstract.py $work_dir/${design}_merged.lef \
    $work_dir/${design}_exact.lef {*}$keepout $view_dir/$design.lef]
}

# ============================================================================
# Netlist
# ============================================================================

# The port buffers of the ECO left each buffered port on a net of another
# name, and the port's old net on the far side of the buffer. The netlist
# then joins the port with an assign, and the SPEF names no longer meet
# the netlist's. Each such port net takes the port's name here, in the
# netlist and, by scripts/views_spef.py, in the SPEF of each corner.
set block [ord::get_db_block]
set renames [dict create]
foreach bterm [$block getBTerms] {
  set net  [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $port} {
    continue
  }
  set inner [$block findNet $port]
  if {$inner ne "NULL"} {
    set inner_name net_[regsub -all {[^A-Za-z0-9_]} $port _]
    if {[$block findNet $inner_name] ne "NULL"} {
      error "views: $inner_name is taken"
    }
    dict set renames $port $inner_name
    $inner rename $inner_name
  }
  dict set renames [$net getName] $port
  $net rename $port
}
set channel [open $work_dir/renames_$corner.txt w]
dict for {old new} $renames {
  puts $channel "$old $new"
}
close $channel
puts "views: [dict size $renames] nets renamed"
if {$corner eq "slow"} {
  write_verilog $view_dir/$design.v
}
