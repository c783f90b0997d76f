# Clock gate balance

# Take a pin's clock arrival at a scene, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "balance_gates: no rising clk arrival at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc pin_object {iterm} {
  get_pins [string map {\\ \\\\ [ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the ungated nets of the clk tree
# Only buffers are followed, so nets below a clock gate or the control
# domain's clock mux are left out.
proc ungated_tree_nets {block} {
  set root [[$block findBTerm clk] getNet]
  set found [dict create [$root getName] $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      set instance [$pin getInst]
      if {![$pin isInputSignal] || ![string match BUF* [[$instance getMaster] getName]]} {
        continue
      }
      foreach output [$instance getITerms] {
        set child [$output getNet]
        if {[$output isOutputSignal] && $child ne "NULL" && ![dict exists $found [$child getName]]} {
          dict set found [$child getName] $child
          lappend queue $child
        }
      }
    }
  }
  return $found
}

# Find the sinks that a gate clocks
# For a macro gate these are its macro's clock pins. For a register gate they
# are the register clock pins below it, through buffers only, and at most 24
# of them are sampled for the mean.
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] && [llength $sinks] < 24} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} {
        if {![string match ICG* [$master getName]]} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [pin_object $pin] $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Find the tree net that brings a gate's sinks nearest the register mean
# Each ungated tree net with a sink within reach of the gate is priced by the
# arrival at that sink, plus the gate's delay to its sinks and the wire to the
# gate, against the register mean at each corner. Returns the net, its
# expected offsets and their worst.
proc price_nets {gate tree scenes means delays reach per_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_cost 1e12
  set best_offsets {}
  dict for {name net} $tree {
    set nearest ""
    set nearest_distance 1e12
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || [$pin getInst] eq $gate} {
        continue
      }
      lassign [[$pin getInst] getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest $pin
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > $reach * $units} {
      continue
    }
    set microns [expr {double($nearest_distance) / $units}]
    set offsets [lmap scene $scenes mean $means delay $delays {
      expr {[clock_arrival [pin_object $nearest] $scene] + $delay + $per_um * $microns - $mean}
    }]
    set cost [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_offsets $offsets
    }
  }
  list $best $best_offsets $best_cost
}

proc sink_offsets {sinks scenes means} {
  lmap scene $scenes mean $means {
    expr {[mean_arrival $sinks $scene] - $mean}
  }
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset [concat {*}$offsets] {expr {abs($offset)}}]
}

proc hang_gate {gate net} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
}

# Hang each gate where its sinks meet the register mean
# The gate's delay to its sinks is measured where it hangs first, at both
# corners. The gates then move one at a time to the net of least expected
# error, where that beats the gate's measured offset by the given step. A
# move that measures worse than the old net is taken back. Either way the
# miss is added to the gate's delay for the next pass, as it is mostly the
# load and wire that the move adds to the net.
proc balance_clock_gates {gates scenes reach per_um passes step} {
  set block [ord::get_db_block]
  set tree [ungated_tree_nets $block]
  set means [lmap scene $scenes {mean_clock_arrival clk $scene}]
  puts "balance_gates: register mean [join [lmap scene $scenes mean $means {format "%s %.1f ps" $scene $mean}] {, }]"

  # Measure each gate's delay where it hangs now
  set sink_lists [dict create]
  set delays [dict create]
  set offsets [dict create]
  foreach gate $gates {
    set name [$gate getName]
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} {
      error "balance_gates: $name clocks no sink"
    }
    dict set sink_lists $name $sinks
    set clock_pin [pin_object [$gate findITerm CLK]]
    dict set offsets $name [sink_offsets $sinks $scenes $means]
    dict set delays $name [lmap scene $scenes mean $means offset [dict get $offsets $name] {
      expr {$mean + $offset - [clock_arrival $clock_pin $scene]}
    }]
  }
  puts [format "balance_gates: %d gates, first hookup, worst sink offset %.1f ps" [llength $gates] \
    [worst_offset [dict values $offsets]]]

  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved 0
    foreach gate $gates {
      set name [$gate getName]
      set old_net [[$gate findITerm CLK] getNet]
      set old_offsets [sink_offsets [dict get $sink_lists $name] $scenes $means]
      set old_worst [worst_offset [list $old_offsets]]
      lassign [price_nets $gate $tree $scenes $means [dict get $delays $name] $reach $per_um] net predicted cost
      if {$net eq "" || $net eq $old_net || $cost + $step > $old_worst} {
        continue
      }
      hang_gate $gate $net
      set measured [sink_offsets [dict get $sink_lists $name] $scenes $means]
      dict set delays $name [lmap delay [dict get $delays $name] offset $measured expected $predicted {
        expr {$delay + $offset - $expected}
      }]
      if {[worst_offset [list $measured]] < $old_worst} {
        incr moved
      } else {
        hang_gate $gate $old_net
      }
    }
    foreach gate $gates {
      dict set offsets [$gate getName] [sink_offsets [dict get $sink_lists [$gate getName]] $scenes $means]
    }
    puts [format "balance_gates: pass %d, %d gates moved, worst sink offset %.1f ps" $pass $moved \
      [worst_offset [dict values $offsets]]]
  }

  # Report each gate's sinks against the mean
  foreach gate $gates {
    set name [$gate getName]
    puts [format "balance_gates: %s on %s, sinks %s" $name [[[$gate findITerm CLK] getNet] getName] \
      [join [lmap scene $scenes offset [dict get $offsets $name] {format "%s %+.1f ps" $scene $offset}] {, }]]
  }
  puts [format "balance_gates: %d gates, worst sink offset %.1f ps" [llength $gates] [worst_offset [dict values $offsets]]]
}
