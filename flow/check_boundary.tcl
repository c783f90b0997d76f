# Boundary timing of one mode and corner

set role $::env(BOUNDARY_ROLE)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
puts "boundary: $role $mode $corner"

foreach library $::env(BOUNDARY_LIBS) {
  read_liberty $library
}

# Read the early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    error "boundary: cannot read the arrival of $clock at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

switch $role {
  flat {
    read_db $::env(BOUNDARY_ODB)

    # Read the parasitics before and after the SDC, as sign-off does
    # The SDC picks its reference register from the arrivals it sees, and
    # a load set after an arrival was asked for is timed wrongly until the
    # SPEF is read again.
    read_spef $::env(BOUNDARY_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(BOUNDARY_SDC)
    read_spef $::env(BOUNDARY_SPEF)
  }

  top {
    read_lef $::env(BOUNDARY_TECH_LEF)
    read_lef $::env(BOUNDARY_LEF)
    read_liberty $::env(BOUNDARY_MODEL)
    read_verilog $::env(BOUNDARY_TOP)
    link_design $::env(BOUNDARY_TOP_NAME)

    set ::clock_tree_built 0
    read_sdc $::env(BOUNDARY_SDC)
  }

  default {
    error "boundary: unknown role $role"
  }
}

# Time as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Report the reference register of each clock on the flat block
# Its latency is counted from the clock pin, after the SDC's driving cell,
# because the model is written without that cell and the top brings its own.
set report [open $::env(BOUNDARY_OUT) w]
if {$role eq "flat"} {
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set words [at_mean_arrival $clock]
    if {[llength $words] < 4} {
      error "boundary: no reference register for $clock, so the clock tree is not propagated"
    }
    set pin [lindex $words 3]
    lassign [rising_arrival $clock $pin] early late
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set drive_early ""
    set drive_late ""
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      lassign [rising_arrival $clock $load] load_early load_late
      if {$drive_early eq "" || $load_early < $drive_early} {
        set drive_early $load_early
      }
      if {$drive_late eq "" || $load_late > $drive_late} {
        set drive_late $load_late
      }
    }
    if {$drive_early eq ""} {
      error "boundary: the clock pin of $clock drives nothing"
    }
    set slew_early [get_property $port slew_min_rise]
    set slew_late [get_property $port slew_max_rise]
    puts $report [join [list latency $clock [expr {$early - $drive_early}] [expr {$late - $drive_late}] $slew_early $slew_late [get_full_name $pin]] "\t"]
    puts "boundary: $clock reference [get_full_name $pin] at $early to $late ps, $drive_early to $drive_late ps of them from the driving cell"
  }
}

# Clock the block as the flat timing clocks its reference register
# The clocks stay ideal, and the tool places each at the block's clock pin
# ahead by the model's clock tree paths. Move that arrival so that the early
# one is the reference register's late latency on the flat block and the
# late one its early latency, because the port budgets count from that
# register with both derates on it. Give the pin the flat block's clock slew,
# which the model's tables take.
if {$role eq "top"} {
  foreach {clock early late slew_early slew_late} $::env(BOUNDARY_LATENCY) {
    set pin [get_pins $::env(BOUNDARY_INSTANCE)/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set_clock_transition -rise -min $slew_early [get_clocks $clock]
    set_clock_transition -rise -max $slew_late [get_clocks $clock]
    lassign [rising_arrival $clock $pin] model_early model_late
    set_clock_latency -clock $clock -rise -min [expr {-$late - $model_early}] $pin
    set_clock_latency -clock $clock -rise -max [expr {-$early - $model_late}] $pin
    lassign [rising_arrival $clock $pin] top_early top_late
    if {abs($top_early + $late) > 0.01 || abs($top_late + $early) > 0.01} {
      error "boundary: $clock arrives at [get_full_name $pin] at $top_early:$top_late ps, not -$late:-$early"
    }
    puts "boundary: $clock at [get_full_name $pin] moved from $model_early:$model_late to $top_early:$top_late ps"
  }
}

# List the ports of each side
# The top lists the model's pins, so that a pin missing from either the
# model or the netlist shows as a port of one side only.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set model_directions {}
if {$role eq "top"} {
  set model_cell [get_lib_cells -of_objects [get_cells $::env(BOUNDARY_INSTANCE)]]
  foreach pin [get_lib_pins -of_objects $model_cell] {
    dict set model_directions [get_name $pin] [get_property $pin direction]
  }
  set names [dict keys $model_directions]
} else {
  set names [lmap port [get_ports *] {get_full_name $port}]
}

# Give each signal port a state
# A constant or unloaded port has no paths, and the comparison counts its
# arcs as untimed rather than passed.
set ports {}
foreach name $names {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts $report [join [list port $name [dict get $model_directions $name] unconnected] "\t"]
    continue
  }
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  set end_direction [expr {$direction eq "input" ? "input" : "output"}]
  set ends [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == $end_direction"]
  if {$name in $clock_ports} {
    set state clock
  } elseif {$value in {0 1}} {
    set state constant_$value
  } elseif {![llength $ends]} {
    set state unloaded
  } else {
    set state data
  }
  puts $report [join [list port $name $direction $state] "\t"]
  if {$state ne "clock"} {
    lappend ports $port $direction
  }
}

proc worst_path {arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Time every port with and without clock reconvergence credit
# On the flat block an output's launch register shares the trunk of the tree
# with the reference register, and the credit for that shared path is up to
# the derates' spread on it. A chip's neighbour shares no path with the
# block's registers, and the model carries none, so the comparison takes the
# flat slack without the credit.
set slacks {}
foreach credit {1 0} {
  set ::sta_crpr_enabled $credit
  foreach {port direction} $ports {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set path [worst_path [list $side $port -path_delay $delay]]
      set key [list [get_full_name $port] ${direction}_$check]
      if {$path eq ""} {
        dict set slacks $key $credit [list none - -]
        continue
      }
      if {$direction eq "input"} {
        set clock [get_property $path endpoint_clock]
        set far [get_property $path endpoint]
      } else {
        set clock [get_property $path startpoint_clock]
        set far [get_property $path startpoint]
      }
      dict set slacks $key $credit [list [get_property $path slack] [get_name $clock] [get_full_name $far]]
    }
  }
}
set ::sta_crpr_enabled 1

# Write one line for each arc
set timed 0
dict for {key values} $slacks {
  lassign [dict get $values 1] slack clock far
  set bare [lindex [dict get $values 0] 0]
  if {$slack ne "none"} {
    incr timed
  }
  puts $report [join [list arc {*}$key $slack $bare $clock $far] "\t"]
}
close $report
puts "boundary: [dict size $slacks] arcs of [expr {[llength $ports] / 2}] ports, $timed of them timed"
puts "boundary: wrote $::env(BOUNDARY_OUT)"
