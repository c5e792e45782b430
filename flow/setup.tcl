# ============================================================================
# setup.tcl  Kit views and corners for every layout step
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set design twfd
set sdc_file constraints/twfd.sdc

# ============================================================================
# Physical views
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# ============================================================================
# Timing views
# ============================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $platform/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${master}_fast_1p32V_m55C.lib
}

# ============================================================================
# Cells and wires
# ============================================================================

# Same cells as synthesis bars, and the IO pads.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

proc load_timing {} {
  global platform sdc_file
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set build_dir build/twfd
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir
