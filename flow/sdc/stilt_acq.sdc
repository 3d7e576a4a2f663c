# ===========================================================================
# stilt_acq.sdc  Top-level constraints, functional and shift modes
# ===========================================================================

# ===========================================================================
# Mode
# ===========================================================================

# Settings come as Tcl globals or from the environment
proc sdc_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode [sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
  error "stilt_acq.sdc: unknown mode '$mode', expected func or shift"
}

# ===========================================================================
# Clocks
# ===========================================================================

if {$mode eq "func"} {
  set clk_period  8.680
  set aclk_period 17.360
} else {
  set clk_period  40.0
  set aclk_period 40.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Both clocks come from one source, and their edges may differ by up to
# 0.15 ns at the ports. Paths between them carry that on top of the common
# uncertainty.
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.45
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  0.20
}

# ===========================================================================
# Test mode
# ===========================================================================

# Timing views (TIMING_VIEW) and the flow's repair (TEST_INPUTS_FREE) leave
# both test inputs free, so that one view or one repair pass covers every
# mode
set timing_view [sdc_setting TIMING_VIEW 0]
set test_free [expr {$timing_view || [sdc_setting TEST_INPUTS_FREE 0]}]

if {!$test_free} {
  if {$mode eq "func"} {
    # Scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # Clock gates and reset synchronizers work normally only with test_mode low
    set_case_analysis 0 [get_ports test_mode]
  } else {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates open and both resets pass straight from their ports
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================

# A view takes no driver on the clock port, which would be counted into
# every arc of the view
if {$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl

set at_clk  [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

if {$mode eq "func"} {
  set test_input  3.5
  set test_output 3.9
} else {
  set test_input  16.0
  set test_output 16.0
}

# Samples (west)
set sample_inputs [get_ports smp_*]
set_input_delay {*}$at_clk -max 3.5 $sample_inputs
set_input_delay {*}$at_clk -min 0.0 $sample_inputs

# Demodulator (east)
set dmd_outputs [get_ports dmd_*]
set_output_delay {*}$at_clk -max 3.9 $dmd_outputs
set_output_delay {*}$at_clk -min 0.0 $dmd_outputs

# AXI4-Lite control (south)
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports irq]]
set_input_delay  {*}$at_aclk -max 8.7 $axi_inputs
set_input_delay  {*}$at_aclk -min 0.0 $axi_inputs
set_output_delay {*}$at_aclk -max 8.7 $axi_outputs
set_output_delay {*}$at_aclk -min 0.0 $axi_outputs

# Test (south)
# Bits 7 to 0 are the top's own chains. Chain 7 holds the aclk registers,
# and the other 39 chains are on clk.
set aclk_chains {7}
set test_inputs  [get_ports {scan_en test_mode}]
set test_outputs {}
set axi_test_inputs  {}
set axi_test_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain in $aclk_chains} {
    lappend axi_test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend axi_test_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend test_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay  {*}$at_clk  -max $test_input  $test_inputs
set_input_delay  {*}$at_clk  -min 0.0          $test_inputs
set_output_delay {*}$at_clk  -max $test_output $test_outputs
set_output_delay {*}$at_clk  -min 0.0          $test_outputs
set_input_delay  {*}$at_aclk -max $test_input  $axi_test_inputs
set_input_delay  {*}$at_aclk -min 0.0          $axi_test_inputs
set_output_delay {*}$at_aclk -max $test_output $axi_test_outputs
set_output_delay {*}$at_aclk -min 0.0          $axi_test_outputs

# ===========================================================================
# Resets
# ===========================================================================

if {$mode eq "func"} {
  set reset_input 0.0
} else {
  set reset_input $test_input
}

set_input_delay {*}$at_clk  -max $reset_input [get_ports rst_n]
set_input_delay {*}$at_clk  -min 0.0          [get_ports rst_n]
set_input_delay {*}$at_aclk -max $reset_input [get_ports aresetn]
set_input_delay {*}$at_aclk -min 0.0          [get_ports aresetn]

# In shift the tester drives both resets with the scan inputs and test_mode
# passes them straight to the reset pins, so they keep the test budget and
# their hold check there
if {$mode eq "func"} {
  # Both resets are asynchronous in func and reach only the first stage of
  # their synchronizers. Bound the wire to one core period, so that the
  # minimum reset length counts from the pin.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
  # No hold check on the asynchronous resets, because the synchronizer
  # takes either value at any edge. The flow's repair keeps the check,
  # since shift mode times it.
  if {!$test_free} {
    set_false_path -hold -from [get_ports {rst_n aresetn}]
  }
}
