# Floorplan helpers

# Read the floorplan sizes
# The flow clears floorplan settings in later stages, so they are read only where set.
foreach {name variable} {row_halo MACRO_ROWS_HALO_X pin_channel FLOOR_PIN_CHANNEL tap_gap FLOOR_TAP_GAP stack_gap FLOOR_STACK_GAP} {
  if {[info exists ::env($variable)]} {
    set ::$name $::env($variable)
  }
}

proc to_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc lseq_count {count} {
  set values {}
  for {set i 0} {$i < $count} {incr i} {
    lappend values $i
  }
  return $values
}

# Snap to the row and site grid of the core
proc grid_step {kind} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  to_um [expr {$kind eq "row" ? [$site getHeight] : [$site getWidth]}]
}

proc snap {value origin step rounding} {
  set count [expr {$rounding eq "up" ? ceil(($value - $origin) / $step - 1e-6) : floor(($value - $origin) / $step + 1e-6)}]
  expr {$origin + $count * $step}
}

proc snap_row {y} {
  snap $y [to_um [[[ord::get_db_block] getCoreArea] yMin]] [grid_step row] up
}

proc snap_row_down {y} {
  snap $y [to_um [[[ord::get_db_block] getCoreArea] yMin]] [grid_step row] down
}

proc snap_site {x} {
  snap $x [to_um [[[ord::get_db_block] getCoreArea] xMin]] [grid_step site] up
}

proc snap_site_down {x} {
  snap $x [to_um [[[ord::get_db_block] getCoreArea] xMin]] [grid_step site] down
}

proc macro_width {instance} {
  to_um [[$instance getMaster] getWidth]
}

proc macro_height {instance} {
  to_um [[$instance getMaster] getHeight]
}

# Find macros by master, in the order of their last index
proc macros_of {master_pattern} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] || ![string match $master_pattern [$master getName]]} {
      continue
    }
    set indexes [regexp -all -inline {\\?\[(\d+)\\?\]} [$instance getName]]
    set index [expr {[llength $indexes] ? [lindex $indexes end] : 0}]
    lappend found [list $index [$instance getName] $instance]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}
}
