# Clock arrival by sink group at one corner

set corner $::env(CLOCK_TABLE_CORNER)
set started [clock seconds]
set failures {}

# Read this corner's libraries and the routed layout
if {![llength $::env(CLOCK_TABLE_LIBS)]} {
  error "clock_table: no Liberty for the $corner corner"
}
foreach lib $::env(CLOCK_TABLE_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_TABLE_ODB)

# Annotate the parasitics before the constraints
# The port budgets in the SDC count from the mean clock arrival, which needs
# the extracted clock tree.
read_spef $::env(CLOCK_TABLE_SPEF)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
puts "clock_table: $corner corner, $::env(CLOCK_TABLE_ODB) with $::env(CLOCK_TABLE_SPEF)"

# Parse the rising-edge arrival of clk at a pin
# Gives the midpoint of early and late in ps, none where only another clock
# arrives, and nothing where the report can't be read.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    if {![string match "*(clk *" $text] && [regexp {\([^ ]+ [\^v]\) r -?[0-9]} $text]} {
      return none
    }
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc unreadable {pin} {
  upvar #0 failures failures
  lappend failures "no arrival of clk at [get_full_name $pin] can be read"
}

# Measure every register clock pin
# Macros and clock gates are no registers of the tree. The control registers
# are listed under clk too, but only apb_pclk reaches them in this mode.
set register_time {}
set other_clock 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[sta::sta_to_db_inst $cell] isBlock] || [get_property $cell is_clock_gate]} {
    continue
  }
  set time [rise_arrival $pin]
  if {$time eq "none"} {
    incr other_clock
  } elseif {$time eq ""} {
    unreadable $pin
  } else {
    dict set register_time [get_full_name $pin] $time
  }
}
if {![dict size $register_time]} {
  puts "clock_table: FAIL no register clock pin of clk"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $register_time]] / [dict size $register_time]}]
puts [format "clock_table: register mean %.2f ps over %d clock pins, %d more see only another clock" \
  $mean [dict size $register_time] $other_clock]

# Compare with the SDC's own mean
# The SDC's helper counts one clock pin of each macro too, because the macro
# libraries do not mark their cells as macros, so the two can differ by a few
# hundredths of a ps.
set sdc_mean [mean_clock_arrival clk]
puts [format "clock_table: the SDC's mean_clock_arrival gives %.2f ps" $sdc_mean]

# Measure the macro clock pins
set macro_time {}
set macros 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  incr macros
  set cell [sta::db_to_sta_inst $instance]
  set clock_pins [get_pins -quiet -of_objects $cell -filter is_clock]
  if {![llength $clock_pins]} {
    lappend failures "macro [get_full_name $cell] has no clock pin"
  }
  foreach pin $clock_pins {
    set time [rise_arrival $pin]
    if {$time eq "" || $time eq "none"} {
      unreadable $pin
    } else {
      dict set macro_time [get_full_name $pin] $time
    }
  }
}
if {!$macros} {
  lappend failures "no macro in the layout"
}
puts "clock_table: [dict size $macro_time] clock pins on $macros macros"

# Walk the clock tree down from the clock port
# Each sink is filed under the nearest clock gate above it. Buffers and
# inverters are passed through, and any other cell ends the walk.
set register_gate {}
set macro_gate {}
set gate_parent {}
set stops {}
set cell_kind {}
set queue [list [get_nets -of_objects [get_ports clk]] {}]
while {[llength $queue]} {
  set queue [lassign $queue net gate]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $register_time $name]} {
      dict set register_gate $name $gate
      continue
    }
    if {[dict exists $macro_time $name]} {
      dict set macro_gate $name $gate
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $cell_kind $master]} {
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell eq "" || [[sta::sta_to_db_inst $cell] isBlock]} {
        dict set cell_kind $master other
      } elseif {[get_property $lib_cell is_clock_gate]} {
        dict set cell_kind $master gate
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set cell_kind $master buffer
      } else {
        dict set cell_kind $master other
      }
    }
    set kind [dict get $cell_kind $master]
    if {$kind eq "other"} {
      dict incr stops $master
      continue
    }
    set below $gate
    if {$kind eq "gate"} {
      set below [get_full_name $cell]
      dict set gate_parent $below $gate
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {[llength $output_net]} {
        lappend queue $output_net $below
      }
    }
  }
}
puts "clock_table: walked [dict size $gate_parent] clock gates,\
  [llength [lsearch -all -not [dict values $gate_parent] {}]] of them below another gate,\
  stopped at [join [lmap {master count} $stops {format "%d %s" $count $master}] {, }]"

# Check the walk found every sink
set missed {}
foreach name [dict keys $register_time] {
  if {![dict exists $register_gate $name]} {
    lappend missed $name
  }
}
foreach name [dict keys $macro_time] {
  if {![dict exists $macro_gate $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  lappend failures "[llength $missed] clock pins are not reached from the clk port through buffers and gates,\
    such as [lindex $missed 0]"
}

# Sort the registers by their gate
set gated {}
set free {}
set gate_times {}
dict for {name gate} $register_gate {
  set time [dict get $register_time $name]
  if {$gate eq ""} {
    lappend free $time
  } else {
    lappend gated $time
    dict lappend gate_times $gate $time
  }
}
set macro_gates {}
dict for {name gate} $macro_gate {
  if {$gate ne ""} {
    dict set macro_gates $gate 1
  }
}

# Find the registers behind each port group
# A register counts where it captures from an input of the group or launches
# to an output, through logic alone.
proc port_registers {inputs outputs} {
  upvar #0 register_time register_time
  set found {}
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      set name [get_full_name $pin]
      if {[dict exists $register_time $name]} {
        dict set found $name [dict get $register_time $name]
      }
    }
  }
  return [dict values $found]
}

set port_groups {
  record {s_axis_tdata* s_axis_tvalid} {s_axis_tready}
  point  {m_axis_tready}               {m_axis_*}
}
set port_times {}
foreach {group inputs outputs} $port_groups {
  set input_ports [get_ports -quiet -filter "direction == input" $inputs]
  set output_ports [get_ports -quiet -filter "direction == output" $outputs]
  if {![llength $input_ports] || ![llength $output_ports]} {
    lappend failures "the $group port lacks its inputs or outputs"
    continue
  }
  dict set port_times $group [port_registers $input_ports $output_ports]
  puts "clock_table: $group port, [llength $input_ports] inputs and [llength $output_ports] outputs,\
    [llength [dict get $port_times $group]] registers"
}

# Collect the rows
# Offsets are taken from the register mean. A group that must exist and
# came out empty fails the session.
set rows {}
proc add_row {kind name times} {
  upvar #0 rows rows mean mean failures failures
  if {![llength $times]} {
    lappend failures "no clock pin in $kind group $name"
    return
  }
  set offsets [lmap time $times {expr {$time - $mean}}]
  lappend rows [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $kind $name [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::max {*}$offsets]]
}

add_row registers clk [dict values $register_time]
add_row free clk $free
add_row gated all $gated
foreach {group inputs outputs} $port_groups {
  if {[dict exists $port_times $group]} {
    add_row port $group [dict get $port_times $group]
  }
}

# Group the macro pins by kind and pin name
set macro_groups {}
dict for {name time} $macro_time {
  dict lappend macro_groups [regsub -all {\[[0-9]+\]} $name {[*]}] $time
}
foreach group [lsort -dictionary [dict keys $macro_groups]] {
  add_row macro $group [dict get $macro_groups $group]
}

# Report each gate of registers alone
set register_gates 0
foreach gate [lsort -dictionary [dict keys $gate_parent]] {
  if {[dict exists $macro_gates $gate]} {
    continue
  }
  incr register_gates
  add_row gate $gate [expr {[dict exists $gate_times $gate] ? [dict get $gate_times $gate] : {}}]
}
set below_macro_gates 0
dict for {gate times} $gate_times {
  if {[dict exists $macro_gates $gate]} {
    incr below_macro_gates [llength $times]
  }
}
puts "clock_table: [llength $free] free and [llength $gated] gated registers,\
  $register_gates register gates, [dict size $macro_gates] macro gates with $below_macro_gates registers"

foreach name [lsort -dictionary [dict keys $macro_time]] {
  add_row pin $name [list [dict get $macro_time $name]]
}

# Write the table, or fail without one
foreach failure $failures {
  puts "clock_table: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
file mkdir [file dirname $::env(CLOCK_TABLE_TSV)]
set partial $::env(CLOCK_TABLE_TSV).partial
set table [open $partial w]
puts $table [format "mean\t%s\t%.2f" $corner $mean]
foreach row $rows {
  puts $table $row
}
puts $table "end\t[llength $rows]"
close $table
file rename -force $partial $::env(CLOCK_TABLE_TSV)
puts "clock_table: wrote [llength $rows] rows to $::env(CLOCK_TABLE_TSV) in [expr {[clock seconds] - $started}] s"
