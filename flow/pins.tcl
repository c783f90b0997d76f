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
# The banks and the south triangle buffer stand on the core's south edge from
# x = 27.8 to 205.7 um, so pins there have no room to turn under the macros,
# and every net runs along the die edge to the first free gcell. The pins are
# placed by hand on the free part east of the triangle buffer, in front of
# the APB registers, in bit order at every eighth M5 track (0.384 um), so
# that each turns into the core on its own column.
set south_layer [lindex $::env(IO_PLACER_V) 0]
set south_pitch_tracks 8
set control_start 210.0
set test_start 243.0
proc place_south_row {pins start layer pitch_tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set track [expr {int(ceil(($start * $dbu - $origin) / double($step)))}]
  foreach pin $pins {
    set x [expr {double($origin + $track * $step) / $dbu}]
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
    incr track $pitch_tracks
  }
  return [expr {double($origin + ($track - $pitch_tracks) * $step) / $dbu}]
}
set control_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr rst_n]
set control_end [place_south_row $control_pins $control_start $south_layer $south_pitch_tracks]
if {$control_end >= $test_start} {
  error "pins: the control pins end at $control_end um, beyond the test pins' start at $test_start um"
}
set test_pins [concat test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
place_south_row $test_pins $test_start $south_layer $south_pitch_tracks
