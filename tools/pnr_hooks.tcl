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

# Rings and markers that reroutes leave, mended where the metal shows any
proc hook_mend_wiring {} {
  if {[check_wiring] > 0} {
    finish_route
  }
}
