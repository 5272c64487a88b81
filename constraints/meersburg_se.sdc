# ============================================================================
# meersburg_se.sdc : constraints for the functional and shift modes
# ============================================================================

# Mode selection
# Sign-off names the mode in SIGNOFF_MODE. The flow names none, so it times
# the functional clocks with test_mode and scan_en left free, and shift paths
# through the scan muxes and the test clock multiplexer get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "meersburg_se.sdc: unknown mode $mode"
}

# Port groups
set cfg_inputs  [get_ports {cfg_req_valid cfg_req_first cfg_req_data* cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_first cfg_rsp_data*}]
set pcm_inputs  [get_ports {pcm_in_valid pcm_in_data*}]
set pcm_outputs [get_ports {pcm_out_valid pcm_out_data*}]
set resets      [get_ports {core_rst_n audio_rst_n}]
set test_pins   [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ============================================================================
# Clocks
# ============================================================================
if {$mode eq "shift"} {
  create_clock -name core_clk -period 50.0 [get_ports core_clk]
  set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
} else {
  create_clock -name core_clk  -period 8.68   [get_ports core_clk]
  create_clock -name audio_clk -period 488.28 [get_ports audio_clk]
  set_clock_uncertainty -setup 0.26  [get_clocks core_clk]
  set_clock_uncertainty -hold  0.05  [get_clocks core_clk]
  set_clock_uncertainty -setup 10.0  [get_clocks audio_clk]
  set_clock_uncertainty -hold  0.05  [get_clocks audio_clk]
}

# ============================================================================
# Test mode
# ============================================================================
if {$mode eq "func"} {
  # Functional mode holds the test clock multiplexer on audio_clk, the reset
  # synchronizers in use and the scan muxes on their functional inputs.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # OpenSTA times the mux's constant select but still lists core_clk at the
  # audio registers in check_setup, so the unused arc is cut as well.
  set_disable_timing -from A1 -to X [get_cells audio_clock_mux.*]
} elseif {$mode eq "shift"} {
  # Shift mode clocks the audio domain from core_clk through the test clock
  # multiplexer, bypasses the reset synchronizers and selects the scan inputs.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 $cfg_outputs
set_load 0.010 $pcm_outputs
set_load 0.010 $scan_outputs

source /opt/signoff/sdc.tcl

# ============================================================================
# Configuration interface (core_clk)
# ============================================================================
set core_outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  # The tester drives and strobes every data pin on the shift clock, so the
  # configuration pins share the scan pins' budget in this mode.
  set_input_delay  {*}$core_outside -max 10.0 $cfg_inputs
  set_input_delay  {*}$core_outside -min 0.0  $cfg_inputs
  set_output_delay {*}$core_outside -max 10.0 $cfg_outputs
  set_output_delay {*}$core_outside -min 0.0  $cfg_outputs
} else {
  set_input_delay  {*}$core_outside -max 4.3 $cfg_inputs
  set_input_delay  {*}$core_outside -min 0.0 $cfg_inputs
  set_output_delay {*}$core_outside -max 3.9 $cfg_outputs
  set_output_delay {*}$core_outside -min 0.0 $cfg_outputs
}

# ============================================================================
# Sample interface (audio_clk)
# ============================================================================
if {$mode eq "shift"} {
  # audio_clk is not used in shift, and the sample pins are tester pins on
  # core_clk like the configuration pins.
  set_input_delay  {*}$core_outside -max 10.0 $pcm_inputs
  set_input_delay  {*}$core_outside -min 0.0  $pcm_inputs
  set_output_delay {*}$core_outside -max 10.0 $pcm_outputs
  set_output_delay {*}$core_outside -min 0.0  $pcm_outputs
} else {
  set audio_outside [at_mean_arrival audio_clk]
  set_input_delay  {*}$audio_outside -max 195.0 $pcm_inputs
  set_input_delay  {*}$audio_outside -min 0.0   $pcm_inputs
  set_output_delay {*}$audio_outside -max 170.0 $pcm_outputs
  set_output_delay {*}$audio_outside -min 0.0   $pcm_outputs
}

# ============================================================================
# Scan interface (core_clk)
# ============================================================================
if {$mode eq "shift"} {
  set_input_delay  {*}$core_outside -max 10.0 $scan_inputs
  set_input_delay  {*}$core_outside -min 0.0  $scan_inputs
  set_output_delay {*}$core_outside -max 10.0 $scan_outputs
  set_output_delay {*}$core_outside -min 0.0  $scan_outputs
} else {
  # Outside shift the scan pins are plain top-edge pins beside the
  # configuration pins, so they take the configuration budget.
  set_input_delay  {*}$core_outside -max 4.3 $scan_inputs
  set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
  set_output_delay {*}$core_outside -max 3.9 $scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}

# ============================================================================
# Resets
# ============================================================================
# Both resets are asserted asynchronously and released through synchronizers
# (straight through in test mode), so they get a bounded delay and no hold.
set_max_delay 8.68 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Sample crossings
# ============================================================================
if {$mode ne "shift"} {
  # The held sample words are read by the other domain only after a toggle
  # has passed a two-flop synchronizer. The bound of one core cycle keeps the
  # word and the toggle within the synchronizer's settling time.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks audio_clk] -to [get_clocks core_clk]
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks audio_clk]
  set_false_path -hold -from [get_clocks audio_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks audio_clk]
}

if {$mode eq "flow"} {
  # With test_mode free, core_clk also reaches the audio registers through the
  # test clock multiplexer. Setup at the sample pins is timed against
  # audio_clk only, since in shift they are tester paths of 50 ns. Their
  # shift-mode hold budget of 0 ns against core_clk stays, so that hold
  # repair also covers the sample inputs in shift.
  set_input_delay  {*}$core_outside -min 0.0 -add_delay $pcm_inputs
  set_output_delay {*}$core_outside -min 0.0 -add_delay $pcm_outputs
  set_false_path -setup -from $pcm_inputs -to [get_clocks core_clk]
  set_false_path -setup -from [get_clocks core_clk] -to $pcm_outputs
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
