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
# (NAME_1, NAME_2 and so on, whose clock comes from the same root) are
# folded back into the gate, whose output then drives all their registers.
# A copy's GATE and SCE must carry the gate's own signals: the same net
# behind buffers and inverters of equal parity, or the output of a copy
# that repair made of the driving cell (same cell, same output pin, inputs
# carrying the same signals, two levels deep, combinational cells only).
# Each copy then computes the same gated clock, so the fold keeps the
# function, and the checker finds a partner for every gate of the RTL.
# Where the structure shows no match, the fold fails, or, with
# NETLIST_PAIRS set, lists the two nets there for scripts/prove_gate_pairs.py
# to prove equal by SAT.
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

# The output pin that drives a net, or an empty string
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether two nets carry the same signal, as described above
proc same_signal {net_a net_b depth} {
  if {[root_net $net_a] eq [root_net $net_b]} {
    return 1
  }
  lassign [root_net $net_a] root_a parity_a
  lassign [root_net $net_b] root_b parity_b
  if {$parity_a != $parity_b || $depth == 0} {
    return 0
  }
  set pin_a [driver_pin $root_a]
  set pin_b [driver_pin $root_b]
  if {$pin_a eq "" || $pin_b eq ""} {
    return 0
  }
  set inst_a [$pin_a getInst]
  set inst_b [$pin_b getInst]
  set master [[$inst_a getMaster] getName]
  if {$master ne [[$inst_b getMaster] getName] || [[$pin_a getMTerm] getName] ne [[$pin_b getMTerm] getName]} {
    return 0
  }
  if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} $master] || [[$inst_a getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst_a getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set other [$inst_b findITerm [[$iterm getMTerm] getName]]
    set in_a [$iterm getNet]
    set in_b [$other getNet]
    if {$in_a eq "NULL" || $in_b eq "NULL"} {
      if {$in_a ne $in_b} {
        return 0
      }
      continue
    }
    if {![same_signal $in_a $in_b [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

if {[info exists ::env(NETLIST_FOLD_GATES)] && $::env(NETLIST_FOLD_GATES) eq "1"} {
  set block [ord::get_db_block]
  set folded 0
  set unproved 0
  set pairs ""
  if {[info exists ::env(NETLIST_PAIRS)] && $::env(NETLIST_PAIRS) ne ""} {
    set pairs [open $::env(NETLIST_PAIRS) w]
  }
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
      set copy_pin_net [[$inst findITerm $pin] getNet]
      set gate_pin_net [[$original findITerm $pin] getNet]
      if {[same_signal $copy_pin_net $gate_pin_net 2]} {
        continue
      }
      if {$pairs eq ""} {
        puts "write_netlist: FAIL [$inst getName] differs from $base on $pin"
        exit 1
      }
      puts $pairs "[$inst getName] $base $pin [$copy_pin_net getName] [$gate_pin_net getName]"
      incr unproved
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
  if {$pairs ne ""} {
    close $pairs
    puts "write_netlist: $unproved enables of copies left to prove in $::env(NETLIST_PAIRS)"
  }
  puts "write_netlist: $folded clock gate copies folded"
}

# Fill and decap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT)"
