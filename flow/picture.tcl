# ============================================================================
# picture.tcl  Layout picture of a stage DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
}
read_def $def_file

# Supply and signal wires and fill are hidden, so that the macros, the
# placed cells, the channel and keep-out blockages and the rows can be seen.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"
                 "Instances/Physical/Fill cell"
                 "Tracks/Pref" "Tracks/Non Pref"} {
  lappend options -display_option [list $control false]
}
set resolution 2.8
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Cells of an ECO, marked in the first highlight colour
if {[info exists ::env(PICTURE_MARK)]} {
  foreach pattern $::env(PICTURE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $resolution {*}$area {*}$options $png_file
