# Kurnool-TGL constraints

# The mode file sets constraint_mode to func, capture, shift, bist or flow before it sources this file.
if {$constraint_mode ni {func capture shift bist flow}} {
  error "constraint_mode $constraint_mode is not a mode of this block"
}

# Clock
if {$constraint_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1250
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test straps
set test_straps {
  func    {0 0}
  capture {0 0}
  shift   {1 0}
  bist    {0 1}
}
if {$constraint_mode ne "flow"} {
  lassign [dict get $test_straps $constraint_mode] scan_enable memory_test
  if {$constraint_mode eq "shift"} {
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    if {[llength $scan_enables] == 0} {
      error "shift mode: the netlist has no scan flip-flops to hold scan_en on"
    }
    # Hold scan_en at 1 on the scan flip-flops' SE pins alone, and leave the clock gates' test enables free. OpenSTA
    # passes no clock edge through a clock gate whose test enable is a constant 1, so a value held on the port would
    # leave every register behind a gate without its shift checks.
    set_case_analysis $scan_enable $scan_enables
  } else {
    # Hold scan_en at the value of this mode, since the tester sets it before the mode starts and keeps it.
    set_case_analysis $scan_enable [get_ports scan_en]
  }
  # Hold bist_mode at the value of this mode, since it is static for the whole memory test session.
  set_case_analysis $memory_test [get_ports bist_mode]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is a typical view only.
set typical_macros [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets outside the pins
# In shift the tester drives and samples every pin at half its own period. The flow has one clock, so it gives the scan
# pins half of the functional period instead, which still repairs their hold.
if {$constraint_mode eq "shift"} {
  set west_budget 5000
  set east_budget 5000
  set scan_budget 5000
} elseif {$constraint_mode eq "flow"} {
  set west_budget 560
  set east_budget 812
  set scan_budget 625
} else {
  set west_budget 560
  set east_budget 812
  set scan_budget 5000
}

# West edge, enqueue and status
set west_inputs [get_ports {enq_valid enq_data[*] stat_ready}]
set west_outputs [get_ports {enq_ready stat_valid stat_data[*]}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge, launch, credit and completion
set east_inputs [get_ports {credit_return comp_valid[*] comp_task[*]}]
set east_outputs [get_ports {launch_valid launch_task[*] launch_wgs[*] launch_desc[*] comp_ready}]
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge, scan
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {$constraint_mode in {func capture bist}} {
  # Cut the scan pins outside shift, because the tester drives and reads them only while scan_en is high.
  set_false_path -from $scan_inputs
  set_false_path -to $scan_outputs
}

# Hold margin at the data inputs in the flow
# Each budget is measured from the register whose clock arrives nearest the mean when the SDC is read, and the tree
# changes after the flow's last hold repair before routing: the ECO stage's clock swaps on the routed tree moved
# that register's clock 9.5 ps earlier at FF on the eleventh pass. The flow therefore repairs the inputs' hold as if
# their data came 10 ps sooner. The sign-off modes keep a minimum input delay of 0.
if {$constraint_mode eq "flow"} {
  set_input_delay {*}$outside -min -10 [concat $west_inputs $east_inputs $scan_inputs]
}

# South edge, test straps
# The flow leaves scan_en and bist_mode free and times them from the clock edge, so that their fanout is buffered.
if {$constraint_mode eq "flow"} {
  set test_inputs [get_ports {scan_en bist_mode}]
  set_input_delay {*}$outside -max 0 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
}
if {$constraint_mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# South edge, memory test results
set bist_outputs [get_ports {bist_done bist_fail bist_fail_macro[*]}]
set_output_delay {*}$outside -max 5000 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs
if {$constraint_mode ne "shift"} {
  # Allow the results 8 cycles, because the tester reads them at the shift rate. The bench run +test=bist asserts
  # that each result changes at most once a session, and that bist_fail and bist_fail_macro hold for 8 cycles
  # before bist_done rises.
  set_multicycle_path -setup 8 -to $bist_outputs
  set_multicycle_path -hold 7 -to $bist_outputs
}

# South edge, reset
# Bound rst_n to the first synchronizer stage by one functional period and drop its hold check, because the pin is
# asynchronous and the synchronizer resolves it. The input delay only gives the path a clock, and the bound replaces it.
set reset_input [get_ports rst_n]
set_input_delay {*}$outside 0 $reset_input
set_max_delay 1250 -ignore_clock_latency -from $reset_input
set_false_path -hold -from $reset_input
