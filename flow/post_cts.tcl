# Clock tree finish

source $::env(FLOW_DIR)/stage_timing.tcl
set block [ord::get_db_block]

# Collect the leaf nets of the register tree
set leaf_nets [dict create]
foreach instance [$block getInsts] {
  set clock_pin [$instance findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![[$instance getMaster] isBlock]} {
    dict set leaf_nets [[$clock_pin getNet] getName] 1
  }
}

# Find the distance from a net's driver to a point
proc driver_distance {net x y} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [[$pin getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e12
}

# Find the leaf whose buffer is nearest to a point
proc nearest_leaf {names x y} {
  set best ""
  set best_distance 1e12
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set distance [driver_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Find the tree net that feeds a clock net's driver
proc clock_parent_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $input_name]
      if {$input ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

# Find the net where a macro gate joins the tree for one register leaf
# The macro gate is fed from the net above the leaf, so it stands beside the
# leaf buffer. Where a clock gate lies between the leaf and the root, the tree
# builder has buffered below it, and the net above the leaf is gated: the
# macro gate then joins the clock input net of the highest such gate instead,
# beside it. Fed from a gated net, 41 of 50 macro gates were clocked only
# while an unrelated register group was open, and the workload run hung on
# the routed netlist.
proc join_net {leaf} {
  set net $leaf
  set joined ""
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set is_gate [string match ICG* [[$driver getMaster] getName]]
    set input [$driver findITerm [expr {$is_gate ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$is_gate} {
      set joined $net
    }
  }
  if {$joined ne ""} {
    return $joined
  }
  return [clock_parent_net $leaf]
}

# Join each macro clock gate to the register tree
# The gate's clock input is fed from the net above the leaf that clocks the
# registers around its macro (those that drive the macro's inputs or take its
# outputs within three cells), so the gate stands at the level of the register
# leaves and the macro pin arrives with the request and return registers. The
# gate is placed at the macro's clock pin. A macro pin hung straight on a
# register leaf loaded that leaf with up to four macros and 40 um of wire,
# which made the macros 120 ps late. The gate of a bank stands where its pin
# channel opens, up to 45 um from the pin, so it takes the ICGx4 drive. It is
# taken in LVT, as the tree's buffers are, so that its delay scales as theirs
# between the corners.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Keep the gates out of the pin columns
# With each gate in the first site column beside its macro's pins, global
# route overflowed by one track on seven gcell edges, two of them on a bitmap
# bank's pin edge. The gate stands 4.32 um (two halos) out from the macro's
# edge instead, which routed without overflow.
set gate_offset [expr {round(4.32 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set joined 0
foreach entry $::macro_clock_gates {
  lassign $entry gate_name instance_name pin_names
  set gate [$block findInst $gate_name]
  set instance [$block findInst $instance_name]
  set cell [get_cells [string map {\\ \\\\ [ \\[ ] \\]} $instance_name]]
  set neighbours [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells -levels 3] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells -levels 3]]
  set candidates {}
  foreach neighbour $neighbours {
    set register [$block findInst [get_full_name $neighbour]]
    if {$register eq "NULL" || [[$register getMaster] isBlock] || [string match ICG* [[$register getMaster] getName]]} {
      continue
    }
    set clock_pin [$register findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend candidates [[$clock_pin getNet] getName]
    }
  }
  if {[llength $candidates] == 0} {
    set candidates [dict keys $leaf_nets]
  }
  set macro_pin [$instance findITerm [lindex $pin_names 0]]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set leaf [lindex [nearest_leaf [lsort -unique $candidates] $pin_x $pin_y] 0]
  set parent_net [join_net $leaf]
  if {[join_net $parent_net] ne [clock_parent_net $parent_net]} {
    error "post_cts: [$parent_net getName] for $gate_name lies below a clock gate"
  }
  if {$parent_net eq "NULL"} {
    error "post_cts: no tree net above [$leaf getName] for $gate_name"
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent_net
  set box [$instance getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -$gate_offset : $gate_offset}]
  $gate setLocation [expr {int($pin_x + $outward)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  puts "post_cts: $gate_name for $instance_name/[join $pin_names /] first fed from [$parent_net getName]"
  incr joined
}
global_connect
detailed_placement
puts "post_cts: $joined macro clock gates joined to the register tree"

# Time with the built tree
# The SDC is read again so that the port budgets count from the clock's mean
# arrival at the registers.
set ::clock_tree_built 1
set_mode func
source $::env(CTS_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Balance the macro clock gates
# Each gate joins the ungated tree net that brings its macro pins to the
# register mean at both corners. The register gates stay where the tree
# builder hung them, whose groups it balanced with the free registers.
source $::env(FLOW_DIR)/balance_gates.tcl
balance_clock_gates [lmap entry $::macro_clock_gates {$block findInst [lindex $entry 0]}] {slow fast} \
  $::env(CTS_GATE_REACH) $::env(CTS_GATE_WIRE_DELAY) $::env(CTS_GATE_PASSES) $::env(CTS_GATE_STEP)

# Delay the point port registers' clock, where a cell is named
# m_axis_tready arrives 355 ps into the cycle and must reach the load
# enables of the 219 registers behind the port. Run 30 delayed their clock by
# one BUFx4f, which met the ready's setup at SS by 6 ps but left the views'
# model constraints 8.4 ps short of hold at FF, because the same buffer
# delays the capture at FF. The ready is now one select deep at each of the
# registers, and their clock is not delayed. A named cell goes in at the data
# registers' clock gate input and on the leaf nets of the others.
set delay_cell $::env(CTS_POINT_PORT_DELAY_CELL)
if {$delay_cell ne ""} {
  set delayed_pins [get_pins u_point_scan.u_port_gate.u_icg/CLK]
  foreach pattern {m_axis_tkeep* m_axis_tlast* m_axis_tvalid* skid_valid* block_sent*} {
    set delayed_pins [concat $delayed_pins [get_pins u_point_scan.$pattern/CLK]]
  }
  set pins_by_net [dict create]
  foreach pin $delayed_pins {
    dict lappend pins_by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net_name pins} $pins_by_net {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name point_port_clock -net_name point_port_clock
    puts "post_cts: [llength $pins] point port clock pins on $net_name delayed by $delay_cell"
  }
}
estimate_parasitics -placement

# Repair setup, then hold, at both corners
# The hold repair may use the kit's HB delay cells in RVT. Most hold cells
# pad the macros' 50 ps input hold, and with buffers alone they took 723 um2
# at global route (run 28), more than the core had left. The platform's list
# bars the delay cells with the other xp cells, so they are freed for the
# hold repair only.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
detailed_placement

# Repair hold in shift mode
# In shift the control domain runs from clk through its clock mux, later than
# the main tree, and the functional constraints see the scan paths into it
# only as crossings without hold. The shift constraints time them. The
# margin is wider than in func, because the shift clock leaves ample setup
# slack and routing moves hold by a few ps.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
report_worst_slack -min -digits 1
# Let the kit's HB delay cells in RVT serve this repair. The platform's list
# bars them with the other xp cells, but HB1xp67 is smaller than BUFx2 (0.058
# against 0.073 um2) and slower, and the scan paths take thousands of them.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
report_worst_slack -min -digits 1
set_mode func
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
write_stage_timing $::env(CTS_OUT)
