# Times in ps, loads in fF. The flow reads this file as it stands, with scan_en
# and test_mode free so that shift paths get hold repair. The mode files set
# sdc_mode first.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set shift_mode [expr {$::sdc_mode eq "shift"}]

# clk_core
set core_period [expr {$shift_mode ? 10000.0 : 1111.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
set ring_period 10000.0
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# mode
if {$::sdc_mode eq "func"} {
  # Scan shift and the reset bypass are off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift_mode} {
  # Shift mode holds every scan flop and clock gate in shift, with the reset
  # synchronizers bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 $stream_outputs

# budgets
set event_budget 450
set trigger_budget 450
set stream_budget 555
set ring_budget 4500
set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]

if {$shift_mode} {
  set event_budget $core_scan_budget
  set trigger_budget $core_scan_budget
  set stream_budget $core_scan_budget
  set ring_budget $ring_scan_budget
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# events
set event_ports [get_ports {enq_* deq_*}]
set_input_delay {*}$outside -max $event_budget $event_ports
set_input_delay {*}$outside -min 0 $event_ports

# trigger
set_input_delay {*}$outside -max $trigger_budget [get_ports {trig_valid trig_queue*}]
set_input_delay {*}$outside -min 0 [get_ports {trig_valid trig_queue*}]
set_output_delay {*}$outside -max $trigger_budget [get_ports trig_ready]
set_output_delay {*}$outside -min 0 [get_ports trig_ready]

# export stream
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan: chains 0 to 18 on clk_core, chain 19 on clk_ring
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# scan_en and test_mode
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $core_scan_budget $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# In the flow the test controls are left free only so that shift paths get
# hold repair. Both sign-off modes hold them constant, so their setup paths
# into the slices' scan_en pins are no constraint, and repair would only
# chase them.
if {$::sdc_mode eq "flow"} {
  set_false_path -setup -from $test_controls
}

# The reset ports are asynchronous and each meets a two-flop synchronizer, so
# they are bounded to one clk_core period instead of timed against a clock.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The ring endpoint crosses both ways by a toggle handshake through two-flop
# synchronizers with the data held, so every crossing is bounded to one
# clk_core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
