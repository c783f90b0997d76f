# Balance the point port's ready between setup and hold

# m_axis_tready arrives 355 ps into the cycle at SS, and the views' model
# constraints drive it ideally with no input delay at FF, so its paths to the
# 219 registers behind the port have both checks within a few ps. A hold
# cell on one of them costs about twice its FF delay at SS, and the hold
# repair, which adds whole cells, stopped with 0.75 ps of model hold while
# the same paths kept 11 ps of setup (run 34).
#
# Two cells move every ready path by small steps without new wires: the
# ready's input buffer, which drives nothing else, and the clock gate of the
# port registers, whose flavour moves their clock at both corners. Each pair
# of their flavours is timed, and the pair is kept that leaves the ready's
# and the outputs' setup at SS and the worst setup at SS within the setup
# margin, and of those the one with the most model hold at FF on the ready
# and the outputs (within 0.2 ps, the one with more setup room). In run 37
# an earlier rule, which traded twice the hold against the setup, broke
# setup to gain 2.2 ps of hold; in run 38 slower flavours of the cells
# before the short registers took the setup that the hold repair needed and
# left the hold 3 ps worse. Flavours share one footprint, so no wire moves.

proc scene_path_slack {scenes delay args} {
  set worst ""
  foreach scene $scenes {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "balance_ready: no $delay path $args in scene $scene"
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Compare two keys of {setup shortfall, hold, setup room}: the smaller
# shortfall of setup wins, then the hold by more than 0.2 ps, then the room.
proc better {key than} {
  lassign $key short hold room
  lassign $than other_short other_hold other_room
  if {$short != $other_short} {
    return [expr {$short > $other_short}]
  }
  if {abs($hold - $other_hold) > 0.2} {
    return [expr {$hold > $other_hold}]
  }
  return [expr {$room > $other_room}]
}

proc flavour_stem {instance} {
  set name [[$instance getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem]} {
    error "balance_ready: [$instance getName] is $name, of no known flavour"
  }
  return $stem
}

proc balance_ready {setup_scenes hold_scenes setup_margin report} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm m_axis_tready] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "balance_ready: m_axis_tready drives [llength $loads] pins, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set gate [$block findInst u_point_scan.u_port_gate.u_icg]
  if {$gate eq "NULL"} {
    error "balance_ready: no clock gate u_point_scan.u_port_gate.u_icg"
  }
  set start [list [[$buffer getMaster] getName] [[$gate getMaster] getName]]
  set buffer_stem [flavour_stem $buffer]
  set gate_stem [flavour_stem $gate]
  set ready [list -from [get_ports m_axis_tready]]
  set outputs [list -to [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]]

  # Time each pair of flavours
  set best ""
  foreach buffer_flavour {SL L R} {
    foreach gate_flavour {SL L R} {
      set masters [list [[ord::get_db] findMaster $buffer_stem$buffer_flavour] \
                        [[ord::get_db] findMaster $gate_stem$gate_flavour]]
      if {"NULL" in $masters} {
        continue
      }
      $buffer swapMaster [lindex $masters 0]
      $gate swapMaster [lindex $masters 1]
      set ready_setup [scene_path_slack $setup_scenes max {*}$ready]
      set ready_hold [scene_path_slack $hold_scenes min {*}$ready]
      set output_setup [scene_path_slack $setup_scenes max {*}$outputs]
      set output_hold [scene_path_slack $hold_scenes min {*}$outputs]
      set worst_setup [tcl::mathfunc::min {*}[lmap scene $setup_scenes {worst_slack -max -scene $scene}]]
      set setup_room [expr {min($ready_setup, $output_setup, $worst_setup) - $setup_margin}]
      set hold_room [expr {min($ready_hold, $output_hold)}]
      set line [format "  %-22s %-18s ready setup %6.1f hold %5.1f, outputs setup %6.1f hold %5.1f, worst setup %6.1f ps" \
        $buffer_stem$buffer_flavour $gate_stem$gate_flavour $ready_setup $ready_hold $output_setup $output_hold $worst_setup]
      puts $report $line
      puts "balance_ready:[string range $line 1 end]"
      # Keep setup at its margin first, then take the most hold
      set key [list [expr {min($setup_room, 0.0)}] $hold_room $setup_room]
      if {$best eq "" || [better $key [lindex $best 1]]} {
        set best [list $masters $key]
      }
    }
  }
  lassign [lindex $best 0] buffer_master gate_master
  $buffer swapMaster $buffer_master
  $gate swapMaster $gate_master
  set chosen [list [$buffer_master getName] [$gate_master getName]]
  puts $report "  kept [lindex $chosen 0] on [$buffer getName] and [lindex $chosen 1] on [$gate getName] (were [join $start { and }])"
  puts "balance_ready: kept [join $chosen { and }] (were [join $start { and }])"
  return [expr {$chosen ne $start}]
}
