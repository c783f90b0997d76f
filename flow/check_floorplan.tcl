# Floorplan and scan check

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set errors 0
set section_errors 0
set failed_keys {}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Report a miss under the key of its section
proc fail {message} {
  puts "check_floorplan: FAIL \[$::section\] $message"
  incr ::errors
  if {$::section ni $::failed_keys} {
    lappend ::failed_keys $::section
  }
}

proc pass {message} {
  if {$::errors == $::section_errors} {
    puts "check_floorplan: ok $message"
  }
  set ::section_errors $::errors
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}

# Check utilization
set section utilization
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match CORE_SPACER* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set utilization_limit $::env(FLOOR_MAX_UTILIZATION)
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
}
set section_errors $errors

# Check the SLVT share
# Count logic cells only, without taps, fill and decap.
set section slvt_share
set logic_cells 0
set fast_cells 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set master_name [$master getName]
  if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] && ![string match {*TAPCELL*} $master_name]} {
    incr logic_cells
    if {$flavour eq "SL"} {
      incr fast_cells
    }
  }
}
set fast_share [expr {double($fast_cells) / max($logic_cells, 1)}]
if {$fast_share > $::env(FLOOR_MAX_SLVT_SHARE)} {
  fail [format "SLVT cells are %.1f%% of all cells" [expr {100 * $fast_share}]]
}
pass [format "SLVT cells are %.1f%% of all cells" [expr {100 * $fast_share}]]

# Check macros inside the core, fixed and apart
set section macro_placement
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] lies outside the core"
  }
  if {![$macro isFixed]} {
    fail "[$macro getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > [$macro getName] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "[$macro getName] overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked for place and overlap"

# Check halos
set section macro_halos
# No standard cell other than a tap may lie within a macro's halo.
set intrusions 0
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
    [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}] [$macro getName]]
}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} {
    continue
  }
  set box [$instance getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intrusions < 5} {
        fail "[$instance getName] lies in the halo of $name"
      }
      incr intrusions
      break
    }
  }
}
if {$intrusions} {
  fail "$intrusions cells in macro halos"
}
pass "no cell in a macro halo"

# Find the side that a macro's pins face
proc pin_side {macro} {
  set orientation [$macro getOrient]
  expr {$orientation in {R0 MX} ? "west" : ($orientation in {MY R180} ? "east" : "turned")}
}

# Check that pins face their channel or the logic they serve
set section macro_orientation
set expected_side {fakeregfile_64x64 west fakeram7_64x256 east fakeregfile_32x46 west}
set channel [expr {round($::env(FLOOR_PIN_CHANNEL) * $dbu)}]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set side [pin_side $macro]
  set box [$macro getBBox]
  if {$side eq "turned"} {
    fail "$master [$macro getName] is turned ([$macro getOrient]), so its pins run across their tracks"
    continue
  }
  if {[dict exists $expected_side $master] && $side ne [dict get $expected_side $master]} {
    fail "$master [$macro getName] faces $side, not [dict get $expected_side $master]"
    continue
  }

  # Keep the space in front of the pin edge free of other macros
  set front_x0 [expr {$side eq "west" ? [$box xMin] - $channel + 1 : [$box xMax]}]
  set front_x1 [expr {$side eq "west" ? [$box xMin] : [$box xMax] + $channel - 1}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0 &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "[$macro getName] has [$other getName] in front of its pins"
    }
  }

  # Pair each edge bank with the bank across its channel
  if {$master eq "fakeram7_256x32"} {
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [[$other getMaster] getName] ne $master || [$other_box yMin] != [$box yMin]} {
        continue
      }
      set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap >= 0 && $gap <= $channel + $dbu && [pin_side $other] ne $side} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      fail "bank [$macro getName] has no mirrored partner across a pin channel"
    }
  }
}
pass "macro orientations checked"

# Check pin sides, layers and bit order
set section pins
set allowed_edge_layers $::env(IO_PLACER_H)
set allowed_south_layers $::env(IO_PLACER_V)
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return {}
}
set last_position [dict create]
foreach bterm [lsort -dictionary -index 1 [lmap term [$block getBTerms] {list $term [$term getName]}]] {
  set bterm [lindex $bterm 0]
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "port $name is not placed"
    continue
  }
  lassign $place layer x0 y0 x1 y1
  if {[string match s_axis_* $name]} {
    set edge west
    set layers $allowed_edge_layers
    set position $y0
    set on_edge [expr {$x0 == [$die xMin]}]
  } elseif {[string match m_axis_* $name]} {
    set edge east
    set layers $allowed_edge_layers
    set position $y0
    set on_edge [expr {$x1 == [$die xMax]}]
  } else {
    set edge south
    set layers $allowed_south_layers
    set position $x0
    set on_edge [expr {$y0 == [$die yMin]}]
  }
  if {!$on_edge} {
    fail "port $name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    fail "port $name is on $layer, not on $layers"
  }

  # Keep macros out of the pins' way into the core
  # A macro close to the edge in front of a pin leaves its wire no room to
  # turn, so it runs along the die edge to the first free gcell.
  set clearance [expr {$::env(FLOOR_PIN_MACRO_CLEARANCE) * $dbu}]
  set centre [expr {($edge eq "south") ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    switch $edge {
      south {set distance [expr {[$box yMin] - [$die yMin]}]; set low [$box xMin]; set high [$box xMax]}
      west {set distance [expr {[$box xMin] - [$die xMin]}]; set low [$box yMin]; set high [$box yMax]}
      east {set distance [expr {[$die xMax] - [$box xMax]}]; set low [$box yMin]; set high [$box yMax]}
    }
    if {$distance < $clearance && $centre >= $low && $centre <= $high} {
      fail [format "port %s lies in front of %s, %.2f um from the %s edge" $name [$macro getName] [um $distance] $edge]
    }
  }

  # Follow bit order within each bus
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $last_position $bus] && $position < [dict get $last_position $bus]} {
      fail "port $name is out of bit order"
    }
    dict set last_position $bus $position
  }
}
set clock_place [pin_place [$block findBTerm clk]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs([lindex $clock_place 1] - $middle) > 2 * $dbu} {
  fail "clk is [format %.1f [um [expr {[lindex $clock_place 1] - $middle}]]] um from the middle of the south edge"
}
pass "port sides, layers, bit order and macro clearance checked"

# Check that the point port is one group facing its output registers
set section point_port
set point_pins {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]] && [pin_place $bterm] ne ""} {
    lappend point_pins [list [lindex [pin_place $bterm] 2] [$bterm getName]]
  }
}
set point_pins [lsort -integer -index 0 $point_pins]
set largest_gap 0
for {set index 1} {$index < [llength $point_pins]} {incr index} {
  set gap [expr {[lindex $point_pins $index 0] - [lindex $point_pins [expr {$index - 1}] 0]}]
  if {$gap > $largest_gap} {
    set largest_gap $gap
  }
}
set group_limit [expr {round($::env(FLOOR_PORT_GROUP_GAP) * $dbu)}]
if {[llength $point_pins] < 219} {
  fail "only [llength $point_pins] of 219 point port pins are placed"
} elseif {$largest_gap > $group_limit} {
  fail "the point port has a gap of [format %.2f [um $largest_gap]] um between its pins"
}

# Find the registers that drive the point port
set output_registers {}
foreach instance [$block getInsts] {
  if {[string match {u_point_scan.entry_*} [$instance getName]] || [string match {u_point_scan.m_axis_*} [$instance getName]]} {
    lappend output_registers $instance
  }
}
if {![llength $output_registers]} {
  fail "no output register of the point scan found"
} else {
  # Keep macros out of the box from those registers to the pins
  set x0 [$die xMax]
  set y0 [lindex $point_pins 0 0]
  set y1 [lindex $point_pins end 0]
  foreach instance $output_registers {
    set box [$instance getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "[$macro getName] stands between the point port and its output registers"
    }
  }
}
pass "point port in one group of [llength $point_pins] pins, no macro in front of its [llength $output_registers] output registers"

# Trace one scan chain through buffers and inverters
proc next_scan_flop {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set instance [$pin getInst]
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $instance
      }
      continue
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$instance getMaster] getName]]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Check the scan chains
set section scan_chains
proc excluded_end {name} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set chain_count $::env(SCAN_CHAINS)
set scan_flops 0
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach instance [$block getInsts] {
  if {[string match DFF* [[$instance getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set flop [next_scan_flop [$port getNet]]
  set length 0
  set last ""
  while {$flop ne "" && ![dict exists $seen [$flop getName]]} {
    dict set seen [$flop getName] 1
    incr length
    set last $flop
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      break
    }
    if {[reaches_port $output "scan_out\[$chain\]"]} {
      break
    }
    set flop [next_scan_flop $output]
  }
  if {$last eq "" || [[$last findITerm QN] getNet] eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[excluded_end [$last getName]]} {
    fail "chain $chain ends on [$last getName], which no chain may end on"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set chained [tcl::mathop::+ {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains are unbalanced: $shortest to $longest flops"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
}
pass "$chain_count chains of $shortest to $longest flops, $chained of $scan_flops scan flops"

# Check the routing layer setting
# Sign-off checks the routed wires themselves.
set section routing_layers
set top_signal $::env(MAX_ROUTING_LAYER)
if {$top_signal ne "M7"} {
  fail "signals may route up to $top_signal, not M7"
}
pass "signal layers M1 to $top_signal"

if {$errors} {
  puts "check_floorplan: $errors violations, keys $failed_keys"
  exit 1
}
puts "check_floorplan: all checks pass"
