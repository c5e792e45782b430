# ============================================================================
# twfd.sdc  Timing constraints for func, shift and bist modes
# ============================================================================

set mode func
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
  error "twfd.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
  set core_period 20.0
} else {
  set core_period 6.25
}
set link_period 8.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                          [get_clocks clk_core]

# In shift the test clock mux puts the link domain on clk_core, so no link
# clock exists in that mode.
if {$mode ne "shift"} {
  create_clock -name clk_link -period $link_period [get_ports clk_link]
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
  set_clock_uncertainty -hold  0.05                          [get_clocks clk_link]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode pins
# ============================================================================

# The shift mode leaves scan_en free, so that it times scan capture
# (scan_en 0) as well as shift. Capture is the only mode in which the link
# domain's registers and the core's are timed against one clock, for hold
# as for setup.
switch $mode {
  func  { set mode_pins {test_mode 0 scan_en 0 bist_mode 0} }
  shift { set mode_pins {test_mode 1 bist_mode 0} }
  bist  { set mode_pins {test_mode 0 scan_en 0 bist_mode 1} }
}
foreach {pin value} $mode_pins {
  # Static mode pins, held for the whole mode: they select the link clock
  # source, the scan path and the memory test collars.
  set_case_analysis $value [get_ports $pin]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
if {$mode eq "shift"} {
  set link_outside $core_outside
} else {
  set link_outside [at_mean_arrival clk_link]
}

# West: sample and configuration stream
set west_in  [get_ports {s_in_data[*] s_in_valid}]
set west_out [get_ports s_in_ready]
set_input_delay  {*}$core_outside -max 2.5 $west_in
set_input_delay  {*}$core_outside -min 0.0 $west_in
set_output_delay {*}$core_outside -max 2.5 $west_out
set_output_delay {*}$core_outside -min 0.0 $west_out

# North: remote-terminal link
set north_in  [get_ports {lnk_rx_data[*] lnk_rx_valid lnk_tx_ready}]
set north_out [get_ports {lnk_rx_ready lnk_tx_data[*] lnk_tx_valid}]
set_input_delay  {*}$link_outside -max 3.6 $north_in
set_input_delay  {*}$link_outside -min 0.0 $north_in
set_output_delay {*}$link_outside -max 3.6 $north_out
set_output_delay {*}$link_outside -min 0.0 $north_out

# East: trips and event stream
set east_in  [get_ports evt_ready]
set east_out [get_ports {trip[*] evt_data[*] evt_valid}]
set_input_delay  {*}$core_outside -max 2.8 $east_in
set_input_delay  {*}$core_outside -min 0.0 $east_in
set_output_delay {*}$core_outside -max 2.8 $east_out
set_output_delay {*}$core_outside -min 0.0 $east_out

# South: time stamp and test pins
set south_in  [get_ports {ts_in[*] test_mode scan_en scan_in[*] bist_mode bist_start}]
set south_out [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay  {*}$core_outside -max 3.1 $south_in
set_input_delay  {*}$core_outside -min 0.0 $south_in
set_output_delay {*}$core_outside -max 3.1 $south_out
set_output_delay {*}$core_outside -min 0.0 $south_out

# ============================================================================
# SRAM read
# ============================================================================

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set macro_dout [get_pins -of_objects $macros -filter "direction == output"]

# Two-cycle read: the macro is read in the first cycle of a slot and written
# in the second with A_REN low, so A_DOUT holds until the capture register
# loads it two edges after the read. The SRAM wrapper asserts this pattern in
# func and bist mode. Hold stays on the launch edge.
set_multicycle_path 2 -setup -from $macros -through $macro_dout
# Hold of the same two-cycle read, kept on the launch edge.
set_multicycle_path 1 -hold  -from $macros -through $macro_dout

# ============================================================================
# Clock domain crossings
# ============================================================================

# Link FIFO Gray pointers, the data words they qualify and the reset bridge
# reach the other clock only through two-flop synchronisers. The bound keeps
# the Gray skew and the data ahead of its pointer within one core period.
if {$mode ne "shift"} {
  # Core to link crossings, bounded to one core period.
  set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
  # Link to core crossings, bounded to one core period.
  set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
  # Hold has no meaning between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

set resets [get_ports {rst_core_n rst_link_n}]

# Reset assertion is asynchronous and release passes a synchroniser in each
# domain. The bound keeps the reset tree within one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets
# No hold check from an asynchronous reset pin.
set_false_path -hold -from $resets
