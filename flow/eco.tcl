# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set started [clock seconds]

# Read both modes and the model modes
source $::env(FLOW_DIR)/routed_timing.tcl
read_routed_modes $out_dir
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Take the slack of every scene, in ps
proc scene_slacks {} {
  set slacks [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set slacks $name [list \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $slacks
}

# Write slack by mode and corner, before and after
proc write_slack_table {report before after} {
  puts $report [format "%-11s %-5s %-6s %10s %10s %10s %10s" mode corner when setup_wns setup_tns hold_wns hold_tns]
  foreach {name values} $before {
    if {$name in {slow fast}} {
      lassign [list func $name] mode corner
    } else {
      regexp {^(.*)_([^_]+)$} $name -> mode corner
    }
    puts $report [format "%-11s %-5s %-6s %10.2f %10.2f %10.2f %10.2f" $mode $corner before {*}$values]
    if {[dict exists $after $name]} {
      puts $report [format "%-11s %-5s %-6s %10.2f %10.2f %10.2f %10.2f" $mode $corner after {*}[dict get $after $name]]
    }
  }
}

# Record every cell and the pins of every net
proc cell_records {block} {
  set records [dict create]
  foreach instance [$block getInsts] {
    dict set records [$instance getName] [list [[$instance getMaster] getName] \
      {*}[$instance getLocation] [$instance getOrient]]
  }
  return $records
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap pin [$net getITerms] {
      list [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Time the routed layout
read_routed_parasitics $out_dir/pre_eco.spef
file delete $out_dir/pre_eco.spef
set before [scene_slacks]
foreach {name values} $before {
  lassign $values setup_wns setup_tns hold_wns hold_tns
  puts [format "eco: before %-16s setup %7.1f ps  hold %7.1f ps" $name $setup_wns $hold_wns]
}

# Decide what fails
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Open the report
set report [open $out_dir/eco.rpt w]
puts $report "ECO on $::env(ECO_INPUT)"
puts $report [format "margins: setup %s ps, hold %s ps (every scene)" $setup_margin $hold_margin]

# Balance the point port's ready by two cells' flavours
source $::env(FLOW_DIR)/balance_ready.tcl
puts $report "ready input buffer and port clock gate:"
set balanced [balance_ready {slow} {func_model_fast shift_model_fast} $setup_margin $report]
if {$balanced} {
  set before [scene_slacks]
  foreach {name values} $before {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    puts [format "eco: balanced %-16s setup %7.1f ps  hold %7.1f ps" $name $setup_wns $hold_wns]
  }
}
proc short_scenes {slacks setup_margin hold_margin} {
  set short {}
  foreach {name values} $slacks {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < $setup_margin || $hold_wns < $hold_margin} {
      lappend short $name
    }
  }
  return $short
}

# Pass an untouched layout on
if {!$balanced && ![llength [short_scenes $before $setup_margin $hold_margin]]} {
  puts $report "status: no change (every scene meets its margins), database copied unchanged"
  puts $report ""
  write_slack_table $report $before {}
  close $report
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  puts "eco: no change, $::env(ECO_OUTPUT) is a copy of $::env(ECO_INPUT)"
  exit
}

# Repair in rounds
# The repair times its new wires from estimates, so an end can come out of
# the extraction under its margin. A further round repairs it on the
# extracted wires, up to ECO_ROUNDS rounds.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set cells_start [cell_records $block]
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
set current $before
set rounds 0
set all_rerouted [dict create]
set markers 0
set routed 1
while {$rounds < $::env(ECO_ROUNDS) && [llength [short_scenes $current $setup_margin $hold_margin]]} {
  incr rounds
  set repair_setup 0
  set repair_hold 0
  foreach {name values} $current {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < $setup_margin} {
      set repair_setup 1
    }
    if {$hold_wns < $hold_margin} {
      set repair_hold 1
    }
  }
  puts "eco: round $rounds, setup repair $repair_setup, hold repair $repair_hold"

  # Repair setup, then hold
  # The hold repair keeps the setup margin, so that the point port's ready,
  # whose shortest paths bind hold in the model modes and whose longest bind
  # setup at SS, is padded only where setup has room.
  set cells_before [cell_records $block]
  set pins_before [net_pins $block]
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -verbose {*}$repair_args
  }
  if {$repair_hold} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose {*}$repair_args
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
  }

  # Legalize only new and resized cells
  # Every cell that kept its master and site is locked for the placer and
  # released again afterwards, so the rest of the routed rows stay as they are.
  set locked {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    set record [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    if {$record eq [dict get $cells_before $name]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # Find the nets to route again
  # A net is routed again when its pins changed, or when one of its cells is
  # new, resized or moved.
  set changed_cells [dict create]
  set cells_after [cell_records $block]
  foreach {name record} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record} {
      dict set changed_cells $name 1
    }
  }
  set pins_after [net_pins $block]
  set rerouted {}
  foreach {name pins} $pins_after {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$touched} {
      foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend rerouted $name
      dict set all_rerouted $name 1
    }
  }

  # Destroy the old wires of those nets
  foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $rounds, [dict size $changed_cells] cells changed, [llength $rerouted] nets to route"

  # Route the changed nets
  global_route -end_incremental
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1 {*}$route_args

  # Count the router's markers
  set markers 0
  if {[file exists $out_dir/eco_route_drc.rpt]} {
    set drc [open $out_dir/eco_route_drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[regexp {^\s*violation type:} $line]} {
        incr markers
      }
    }
    close $drc
  }
  set routed [design_is_routed]
  if {$markers > 0 || !$routed} {
    break
  }

  # Time the repaired layout
  read_routed_parasitics $out_dir/post_eco.spef
  set current [scene_slacks]
  foreach {name values} $current {
    lassign $values setup_wns setup_tns hold_wns hold_tns
    puts [format "eco: round %d %-16s setup %7.1f ps  hold %7.1f ps" $rounds $name $setup_wns $hold_wns]
  }
}
set after $current
set short [short_scenes $after $setup_margin $hold_margin]

# Sort the changes
set added {}
set resized {}
set moved {}
set removed {}
set cells_before $cells_start
set cells_after [cell_records $block]
foreach {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $record 0]} {
    lappend resized $name
  } elseif {$old ne $record} {
    lappend moved $name
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set rerouted [lsort [dict keys $all_rerouted]]
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed, [llength $rerouted] nets routed again in $rounds rounds"

# Write the report
puts $report [format "status: repaired in %d rounds" $rounds]
puts $report "short of a margin after the repair: [expr {[llength $short] ? [join $short {, }] : {none}}]"
puts $report "router markers: $markers"
puts $report "all nets routed: [expr {$routed ? "yes" : "no"}]"
puts $report [format "run time: %d s" [expr {[clock seconds] - $started}]]
puts $report ""
write_slack_table $report $before $after
puts $report ""
puts $report "cells added: [llength $added]"
foreach name $added {
  set instance [$block findInst $name]
  lassign [$instance getLocation] x y
  puts $report [format "  %s %s at %.3f %.3f" $name [[$instance getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
puts $report "cells resized: [llength $resized]"
foreach name $resized {
  puts $report "  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
puts $report "cells moved: [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
puts $report "cells removed: [llength $removed]"
foreach name $removed {
  puts $report "  $name [lindex [dict get $cells_before $name] 0]"
}
puts $report "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
close $report

# Stop on an unclean route
if {$markers > 0 || !$routed} {
  error "eco: $markers router markers left, all nets routed: $routed (see $out_dir/eco.rpt)"
}

# Write the repaired database
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
foreach {name values} $after {
  lassign $values setup_wns setup_tns hold_wns hold_tns
  puts [format "eco: after  %-16s setup %7.1f ps  hold %7.1f ps" $name $setup_wns $hold_wns]
}
puts "eco: wrote $::env(ECO_OUTPUT), see $out_dir/eco.rpt"
