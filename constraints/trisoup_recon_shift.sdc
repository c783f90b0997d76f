# trisoup_recon scan shift constraints

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# Select clk at the control-domain clock mux, so that every chain shifts on one clock.
set_case_analysis 1 [get_ports test_mode]
# Hold every scan flop in shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the macros by 10%, because they have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_axis_*]

# Scan ports
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Other ports
# The tester drives and strobes every other port against clk, with the same
# budget as the scan ports.
set other_inputs [get_ports {s_axis_tdata* s_axis_tvalid m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set other_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$clk_outside -max 2000 $other_inputs
set_input_delay {*}$clk_outside -min 0 $other_inputs
set_output_delay {*}$clk_outside -max 2000 $other_outputs
set_output_delay {*}$clk_outside -min 0 $other_outputs

# Asynchronous resets
# Bound each reset input to its synchronizer's first stage by one period of
# the functional clock, as in functional mode. Test mode holds the
# synchronized resets inactive, and the inputs stay asynchronous, so their
# hold checks have no meaning.
set reset_bound 625
if {[info exists ::env(CLK_PERIOD)]} {
  set reset_bound $::env(CLK_PERIOD)
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
