# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout DEF
# ============================================================================
#
# openroad -exit scripts/write_netlist.tcl, with NETLIST_DEF, NETLIST_OUT and,
# to apply an edit first, NETLIST_EDIT.

foreach name {NETLIST_DEF NETLIST_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DEF)]} {
  puts "write_netlist: FAIL missing $::env(NETLIST_DEF)"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_kit/lef/$master.lef
}
read_def $::env(NETLIST_DEF)
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# Fill and decap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT)"
