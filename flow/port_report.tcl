# Port report at one corner and mode

set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set started [clock seconds]
set failures {}

# Read the routed layout and this corner's libraries
if {![llength $::env(PORT_LIBS)]} {
  error "port_report: no Liberty for the $corner corner"
}
read_db $::env(PORT_ODB)
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# Annotate the parasitics before the constraints
# The port budgets in the SDC count from the mean clock arrival, which needs
# the routed clock tree.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
puts "port_report: $corner corner, $mode mode, [llength [all_clocks]] clocks"

# Parse the rising-edge arrival of one clock at a pin
# Gives early and late in ps, or nothing where the clock does not arrive.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%d\t%.1f\t%.1f\t%.1f" [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set report [open $::env(PORT_OUT).partial w]

# Measure the clock arrival at every register
# The arrival is midway between early and late, as for the SDC's mean. A
# register of the control domain is listed under clk too, but in func only
# apb_pclk arrives there, so it is kept under the clock that arrives. Macros
# are left out here and measured with their port groups.
set sink_clock {}
set sink_time {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {![llength $arrival]} {
      continue
    }
    set time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    dict set sink_clock [get_full_name $pin] $clock
    dict set sink_time [get_full_name $pin] $time
    lappend registers $time
  }
  if {![llength $registers]} {
    lappend failures "no register clocked by $clock"
    continue
  }
  puts $report "clock\t$clock\tregisters\t[summary $registers]"
}

# Find the clock pins behind a port group
# A macro has one clock pin per port, so an input counts at the write clock
# and an output at the read clock where the macro has both.
proc group_sinks {ports direction} {
  upvar #0 sink_clock sink_clock sink_time sink_time
  if {$direction eq "in"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
    set macro_pin wclk
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
    set macro_pin rclk
  }
  set found {}
  foreach end $ends {
    set cell [get_cells -of_objects $end]
    if {![[sta::sta_to_db_inst $cell] isBlock]} {
      foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        if {[dict exists $sink_clock $name]} {
          dict set found $name [dict get $sink_clock $name]
        }
      }
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $macro_pin"]
    if {![llength $clock_pin]} {
      set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      set arrival [rise_arrival $clock_pin $clock]
      if {[llength $arrival]} {
        set name [get_full_name $clock_pin]
        dict set sink_time $name [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        dict set found $name macro
      }
    }
  }
  return $found
}

# Time each port group
set groups {
  record_data  in  {s_axis_tdata* s_axis_tvalid}
  record_ready out {s_axis_tready}
  point_data   out {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}
  point_ready  in  {m_axis_tready}
  scan_in      in  {scan_in*}
  scan_out     out {scan_out*}
  apb_in       in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out      out {apb_prdata* apb_pready apb_pslverr}
}
foreach {group direction pattern} $groups {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    lappend failures "no port matches $pattern in group $group"
    continue
  }

  # Sort the group's clock pins by clock
  set times {}
  dict for {name key} [group_sinks $ports $direction] {
    dict lappend times $key [dict get $sink_time $name]
  }
  if {![dict size $times]} {
    lappend failures "no register behind group $group"
  }
  dict for {key values} $times {
    puts $report "group\t$group\t$key\t[summary $values]"
  }

  # Keep the worst setup and hold slack
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      lappend failures "no $check path in group $group"
      continue
    }
    set end [lindex $ends 0]
    puts $report [format "slack\t%s\t%s\t%.1f\t%s" $group $check [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}
puts "port_report: [dict size $sink_clock] register clock pins, [expr {[llength $groups] / 3}] port groups"

# Walk the scan chains from their outputs
# Each step back takes the one startpoint behind the current flop's SI pin.
# The chain inverts where the count of flops and inverters on it is odd,
# because every scan flop gives only QN.
if {$mode eq "func"} {
  set chains [llength [get_ports scan_in*]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [get_ports "scan_in\[$chain\]"]
    set first [get_fanout -from $start -endpoints_only -flat]
    if {[llength $first] != 1} {
      lappend failures "scan_in\[$chain\] reaches [llength $first] endpoints"
      continue
    }
    set to [get_ports "scan_out\[$chain\]"]
    set flops 0
    set inverters 0
    while {1} {
      set cone [get_fanin -to $to -flat -only_cells]
      foreach cell $cone {
        # Count the kit's clock inverters too, which the repairs use on data
        if {[string match INV* [get_property $cell ref_name]] || [string match CKINV* [get_property $cell ref_name]]} {
          incr inverters
        }
      }
      set from [get_fanin -to $to -startpoints_only -flat]
      if {[llength $from] != 1} {
        lappend failures "chain $chain has [llength $from] startpoints before [get_full_name $to]"
        break
      }
      if {[get_full_name $from] eq [get_full_name $start]} {
        break
      }
      incr flops
      set to [get_pins -of_objects [get_cells -of_objects $from] -filter "lib_pin_name == SI"]
      if {![llength $to] || $flops > 100000} {
        lappend failures "chain $chain leaves the scan flops at [get_full_name $from]"
        break
      }
    }
    if {[get_full_name $to] ne [get_full_name $first]} {
      lappend failures "chain $chain does not start at the flop that scan_in\[$chain\] reaches"
      continue
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $first] -filter "lib_pin_name == CLK"]
    set first_clock none
    if {[dict exists $sink_clock [get_full_name $clock_pins]]} {
      set first_clock [dict get $sink_clock [get_full_name $clock_pins]]
    }
    puts $report [format "chain\t%d\t%d\t%d\t%s\t%s" $chain $flops [expr {($flops + $inverters) % 2}] \
      [get_full_name [get_cells -of_objects $first]] $first_clock]
  }
  puts "port_report: walked $chains scan chains"

  # Time the scan enable tree
  # Both modes hold scan_en constant, so its case is lifted for this last step.
  # The delay runs from the pin to the latest SE pin of a scan flop. The clock
  # gates' SE pins hang on the same tree and are left out.
  unset_case_analysis [get_ports scan_en]
  set port [get_ports scan_en]
  with_output_to_variable text {report_arrival -digits 6 $port}
  set port_late {}
  foreach {-> late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
    lappend port_late $late
  }
  set latest {}
  set enabled 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {![llength $clock_pin] || ![dict exists $sink_clock [get_full_name $clock_pin]]} {
      continue
    }
    incr enabled
    with_output_to_variable text {report_arrival -digits 6 $pin}
    foreach {-> late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
      if {![llength $latest] || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
    }
  }
  if {$enabled != [dict size $sink_clock]} {
    lappend failures "scan_en reaches $enabled of [dict size $sink_clock] registers"
  }
  if {![llength $port_late] || ![llength $latest]} {
    lappend failures "no arrival on the scan enable tree"
  } else {
    puts $report [format "scan_en\t%d\t%.1f\t%s" $enabled \
      [expr {[lindex $latest 0] - [tcl::mathfunc::max {*}$port_late]}] [lindex $latest 1]]
  }
}

close $report
foreach failure $failures {
  puts "port_report: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
file rename -force $::env(PORT_OUT).partial $::env(PORT_OUT)
puts "port_report: wrote $::env(PORT_OUT) in [expr {[clock seconds] - $started}] s"
