# trisoup_recon functional constraints

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Main clock
# Take the period from CLK_PERIOD where a mode sets it, so that the 1.41 GHz
# grade is timed and powered on the same layout. The 1.6 GHz grade is the default.
set clk_period 625
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
# Select apb_pclk at the control-domain clock mux, because scan shift alone runs that domain from clk.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable low in functional operation. The layout flow sets
# SCAN_EN_FREE to leave it free, so that the shift paths get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Record port
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 280 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$clk_outside -max 280 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# Point port
set_output_delay {*}$clk_outside -max 355 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_outside -max 355 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# Scan ports
set_input_delay {*}$clk_outside -max 280 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 280 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
set_input_delay {*}$clk_outside -max 280 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
# Give the free scan enable the setup time of shift mode in the layout flow.
# It matters only in shift, where the clock runs at 10 ns and its budget is
# 2 ns, so its paths have 8 ns. Sign-off holds it at 0 in this mode and at 1
# in shift, so neither mode times it. The scan inputs keep this mode's
# 280 ps into the clk registers, because sign-off times them here too, and
# their paths into the control domain have the bound of the crossings below.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_max_delay 8000 -from [get_ports scan_en]
}

# Control port
set apb_outside [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Clock domain crossings
# Bound the settings and status handshakes to one clk period each way. Every
# crossing bit lands on a two-stage synchronizer or a word held stable by the
# handshake, so only the wire delay matters and hold has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same bound for the settings words and the request going the other way.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Bound the scan inputs into the control domain by the shift budget instead.
# They reach only scan inputs of flops, which scan_en deselects in this mode,
# and hold padding for shift made them miss a clk period after the 280 ps
# input budget by 4 ps. The chains are stitched by location after placement,
# so a layout may start no chain at a control register: the bound is set
# only where a scan input reaches one through buffers, inverters and hold
# delay cells (one does in run 30, none in run 39). The control registers
# are the only ones named u_apb_*.
proc scan_reaches_control {} {
  set nets [get_nets -quiet scan_in*]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match {u_apb_*} [get_full_name $cell]]} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  return 0
}
set scan_into_control [expr {$::clock_tree_built && [scan_reaches_control]}]
if {!$::clock_tree_built || $scan_into_control} {
  # Scan inputs into the control domain: the shift budget, as said above.
  set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*] -to [get_clocks apb_pclk]
}

# Asynchronous resets
# Bound each reset input to its synchronizer's first stage. The reset is
# asynchronous to both clocks, so its hold check has no meaning.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The control reset gets the same bound, which is far inside its own clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
