# Macro placement

source $::env(FLOW_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# Place a stack of macros centred on the core height
proc place_stack {instances x orientation gap core_bottom core_height} {
  set height [macro_height [lindex $instances 0]]
  set total [expr {[llength $instances] * $height + ([llength $instances] - 1) * $gap}]
  set y [snap_row [expr {$core_bottom + ($core_height - $total) / 2}]]
  foreach instance $instances {
    place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
    set y [snap_row [expr {$y + $height + $gap}]]
  }
}

# Record buffer column
# The column stands one tap row in from the west edge with its pins facing
# west, so that the record port reaches the write pins without crossing it.
# Its two halves stand flush with the south and north core edges, which
# leaves a gap facing the middle band. The record buffer's read data and the
# far-edge store's nets pass the column there on M2 and M4, because M4 is
# blocked over the macros and M6 alone overflowed.
set record [macros_of fakeregfile_64x64]
set record_height [macro_height [lindex $record 0]]
set record_x [snap_site [expr {$core_left + $::tap_gap}]]
set y $core_bottom
foreach instance [lrange $record 0 1] {
  place_macro -macro_name [$instance getName] -location [list $record_x $y] -orientation R0
  set y [snap_row [expr {$y + $record_height + $::stack_gap}]]
}
set y [snap_row_down [expr {$core_top - 2 * $record_height - $::stack_gap}]]
foreach instance [lrange $record 2 3] {
  place_macro -macro_name [$instance getName] -location [list $record_x $y] -orientation R0
  set y [snap_row [expr {$y + $record_height + $::stack_gap}]]
}
set record_right [expr {$record_x + [macro_width [lindex $record 0]]}]

# Edge bank rows
# Banks go in pairs: the left bank is mirrored so that both pin edges face
# one shared channel. The channel is exactly two row halos wide, so it holds
# wires and no cells, and needs no taps. Pairs abut back to back, and the
# first abuts the record buffer, because the bank width is no multiple of the
# site and a snapped gap of 10 nm breaks the spacing rules of M1 to M4.
set banks [macros_of fakeram7_256x32]
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set north_y [snap_row_down [expr {$core_top - $bank_height}]]
set half [expr {[llength $banks] / 2}]
set pair_x {}
set x $record_right
for {set pair 0} {$pair < $half / 2} {incr pair} {
  set left_x $x
  set right_x [expr {$left_x + $bank_width + $::pin_channel}]
  lappend pair_x [list $left_x $right_x]
  set x [expr {$right_x + $bank_width}]
}
set banks_right $x
foreach instance $banks index [lseq_count [llength $banks]] {
  set slot [expr {$index % $half}]
  lassign [lindex $pair_x [expr {$slot / 2}]] left_x right_x
  set x [expr {$slot % 2 ? $right_x : $left_x}]
  set orientation [expr {$slot % 2 ? "R0" : "MY"}]
  set y [expr {$index < $half ? $north_y : $core_bottom}]
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
}

# Triangle buffers
# One buffer sits on each edge, mirrored so that its pins face the lanes to the east.
set buffers [macros_of fakeram7_64x256]
set buffer_x [snap_site [expr {$banks_right + $::tap_gap}]]
set buffer_height [macro_height [lindex $buffers 0]]
place_macro -macro_name [[lindex $buffers 0] getName] \
  -location [list $buffer_x [snap_row_down [expr {$core_top - $buffer_height}]]] -orientation MY
place_macro -macro_name [[lindex $buffers 1] getName] \
  -location [list $buffer_x $core_bottom] -orientation MY

# Bitmap columns
# Both columns face the lanes, one tap row apart. The outer one is set back
# from the east edge by a tap row, where the point scan's output stage sits
# between the reads and the point port.
set bitmap [macros_of fakeregfile_32x46]
set bitmap_width [macro_width [lindex $bitmap 0]]
set outer_x [snap_site_down [expr {$core_right - $::tap_gap - $bitmap_width}]]
set inner_x [snap_site_down [expr {$outer_x - $::tap_gap - $bitmap_width}]]
place_stack [lrange $bitmap 0 3] $inner_x R0 $::stack_gap $core_bottom $core_height
place_stack [lrange $bitmap 4 7] $outer_x R0 $::stack_gap $core_bottom $core_height

# Channel mouths
# Keep global placement thin where the bank channels open into the middle
# band, because the crossbar's wires all turn there.
set mouth_depth 6.0
foreach pair $pair_x {
  set channel_left [expr {[lindex $pair 0] + $bank_width - $::row_halo}]
  set channel_right [expr {[lindex $pair 1] + $::row_halo}]
  foreach {low high} [list [expr {$core_bottom + $bank_height}] [expr {$core_bottom + $bank_height + $mouth_depth}] \
                          [expr {$north_y - $mouth_depth}] $north_y] {
    set mouth [odb::dbBlockage_create $block [to_dbu $channel_left] [to_dbu $low] [to_dbu $channel_right] [to_dbu $high]]
    $mouth setSoft
  }
}

# Lock every macro
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    $instance setPlacementStatus FIRM
  }
}
puts "macro_place: [llength [macros_of *]] macros placed"
