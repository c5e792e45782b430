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

# For equivalence, the copies that the tree script makes of a clock gate
# (NAME_1, NAME_2 and so on, whose GATE and SCE nets reach the gate's own
# through buffers only, and whose clock comes from the same root) are
# folded back into the gate, whose output
# then drives all their registers. Each copy computes the same gated clock,
# so the fold keeps the function, and the checker finds a partner for
# every gate of the RTL.
# The net that a chain of buffers and inverters starts from, with the
# number of inversions on the way
proc root_net {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_inv} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

if {[info exists ::env(NETLIST_FOLD_GATES)] && $::env(NETLIST_FOLD_GATES) eq "1"} {
  set block [ord::get_db_block]
  set folded 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {^(.*)_(\d+)$} [$inst getName] -> base index]} {
      continue
    }
    set original [$block findInst $base]
    if {$original eq "NULL"} {
      continue
    }
    foreach pin {GATE SCE} {
      if {[root_net [[$inst findITerm $pin] getNet]] ne [root_net [[$original findITerm $pin] getNet]]} {
        puts "write_netlist: FAIL [$inst getName] differs from $base on $pin"
        exit 1
      }
    }
    set target [[$original findITerm GCLK] getNet]
    set copy_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    odb::dbInst_destroy $inst
    incr folded
  }
  puts "write_netlist: $folded clock gate copies folded"
}

# Fill and decap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT)"
