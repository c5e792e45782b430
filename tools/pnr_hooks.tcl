# ============================================================================
# pnr_hooks.tcl  laypnr settings, repairs and checks beyond OpenROAD
# ============================================================================

# Repair also buffers nets against crosstalk, which no limit of this block
# asks for, so that cure is turned off. The setting is kept in the .odb.
proc hook_settings {} {
  set_signoff_parts -noise_cures 0
}

# Mode pins are held by case analysis in every mode, and repair leaves
# such ports unbuffered unless asked (RSZ-9702). bist_mode alone drives the
# BIST enable of all 16 SRAMs.
proc hook_repair_design_options {} {
  return {-case_ports}
}

# Setup and hold repair on extracted wires, with the reroutes it needs
proc hook_routed_repair {rules hold_margin {setup_margin 0.0} args} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -more_rounds {*}$args \
    -extract_args [list -ext_model_file $rules] \
    -design_args [hook_repair_design_options]
}

# Router markers left in the routed design, written to a report
proc hook_router_markers {report} {
  detailed_route -check_only -output_drc $report
  set markers 0
  if {[file exists $report]} {
    set channel [open $report r]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  return $markers
}

# Opens, dead ends and loops in the routed metal
proc hook_wiring_faults {} {
  return [check_wiring]
}

# Rings and markers that reroutes leave. The router's mending leaves a ring
# where a net reaches its driver's pin twice (one in a trial run), and
# routes it so again, so that driver takes the next size of its cell, whose
# pin has another shape, and the net is routed anew.
proc hook_mend_wiring {} {
  if {[check_wiring] == 0} {
    return
  }
  finish_route
  sta::redirect_string_begin
  set faults [check_wiring -verbose]
  set text [sta::redirect_string_end]
  if {$faults == 0} {
    return
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets {}
  foreach {line kind name} [regexp -all -inline -line {^(\w+) (\S+) } $text] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  remove_fillers
  global_route -start_incremental
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(sg13g2_\w+_)(\d+)$} [[[$driver getInst] getMaster] getName] -> family size]} {
      set larger [$db findMaster $family[expr {$size * 2}]]
      if {$larger ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
        [$driver getInst] swapMaster $larger
        [$driver getInst] setPlacementStatus PLACED
        foreach iterm [[$driver getInst] getITerms] {
          set touched [$iterm getNet]
          if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL" && [$touched getWire] ne "NULL"} {
            odb::dbWire_destroy [$touched getWire]
          }
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_wiring
}
