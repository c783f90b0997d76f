# Pin placement

source $::env(FLOW_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]

# List a bus from bit 0 up
proc bus_bits {name width} {
  lmap bit [lseq_count $width] {format "%s\[%d\]" $name $bit}
}

# Record port on the west edge
set record_pins [concat [bus_bits s_axis_tdata 256] s_axis_tvalid s_axis_tready]
set_io_pin_constraint -pin_names $record_pins -region left:* -group -order

# Point port on the east edge
# The port is one group in bit order, and the placer puts it in front of the
# point scan's output registers.
set point_pins [concat [bus_bits m_axis_tdata 192] [bus_bits m_axis_tkeep 24] m_axis_tlast m_axis_tvalid m_axis_tready]
set margin 3.0
set_io_pin_constraint -pin_names $point_pins \
  -region [format "right:%.2f-%.2f" $margin [expr {$die_height - $margin}]] -group -order

# Clock at the middle of the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region [format "bottom:%.2f-%.2f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Control, resets and test on the south edge
set control_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr rst_n]
set_io_pin_constraint -pin_names $control_pins \
  -region [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle - 2}]] -group -order
set test_pins [concat test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set_io_pin_constraint -pin_names $test_pins \
  -region [format "bottom:%.2f-%.2f" [expr {$middle + 2}] [expr {$middle + 40}]] -group -order
