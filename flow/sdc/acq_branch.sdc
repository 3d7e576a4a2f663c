# ===========================================================================
# acq_branch.sdc  Branch constraints, functional and shift modes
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
  error "acq_branch.sdc: unknown mode '$mode', expected func or shift"
}

# ===========================================================================
# Clock
# ===========================================================================

if {$mode eq "func"} {
  set clk_period 8.680
} else {
  set clk_period 40.0
}

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
    # Clock gates work normally only with test_mode low
    set_case_analysis 0 [get_ports test_mode]
  } else {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates open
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

set at_clk [at_mean_arrival clk]

# Every functional port is registered on both sides of the branch edge. The
# top keeps 4.0 ns of the core period for its register and wiring, and the
# branch gets the rest less the uncertainty.
set port_input  4.0
set port_output 4.0

# The top wires the test ports and, in shift, the reset straight from its
# own ports. A branch scan output reaches the top's port with no register
# between, so the branch leaves the top most of the cycle in func. In
# shift the top's 16 ns port budget plus 4 ns of wiring is the outside.
if {$mode eq "func"} {
  set test_input  4.0
  set test_output 6.0
  set reset_input 4.0
} else {
  set test_input  20.0
  set test_output 20.0
  set reset_input 20.0
}

# Samples, configuration and NCO control
set functional_inputs [get_ports {smp_* cfg_* acq_* nco_*}]
set_input_delay {*}$at_clk -max $port_input $functional_inputs
set_input_delay {*}$at_clk -min 0.0         $functional_inputs

# Discriminators and partial sums
set functional_outputs [get_ports {disc_* sweep_start psum_*}]
set_output_delay {*}$at_clk -max $port_output $functional_outputs
set_output_delay {*}$at_clk -min 0.0          $functional_outputs

# Synchronized core reset from the top
set_input_delay {*}$at_clk -max $reset_input [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0          [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$at_clk -max $test_input  $test_inputs
set_input_delay  {*}$at_clk -min 0.0          $test_inputs
set_output_delay {*}$at_clk -max $test_output [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0.0          [get_ports scan_out*]
