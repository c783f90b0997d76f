# Share tie cells among neighbouring macro pins

# The floorplan gives every constant input its own tie cell. The triangle
# buffers take 93 constant bits of each 256-bit write word, and the record
# buffer's write masks and reserved data bits are constant too, so up to 93
# tie cells stood in front of one macro's pin face, among the hold cells of
# its other inputs. The global route of run 33 overflowed by one track in
# front of the south triangle buffer, where an 8 um square held 71 tie cells
# and 92 hold cells. Here the constant pins of each macro are taken in the
# order of their place along the macro edge, and neighbours within
# MACRO_TIE_SPAN um, up to MACRO_TIE_FANOUT of them, share one tie cell.
# The shared nets are kept from the repairs, which would otherwise give each
# pin its own tie cell again (run 35 merged 464 and got them back at once).

set block [ord::get_db_block]
set span [expr {round($::env(MACRO_TIE_SPAN) * [$block getDbUnitsPerMicron])}]
set fanout $::env(MACRO_TIE_FANOUT)

# Give a macro pin's place along its edge, from its first shape
proc pin_place {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "macro_ties: pin [$mterm getName] has no shape"
}

set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
set removed 0
set kept 0
foreach instance $macros {

  # Find the inputs that a tie cell drives alone
  set tied [dict create]
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set loads {}
    set tie ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string match TIE* [[$cell getMaster] getName]] && [$other isOutputSignal]} {
        set tie $cell
      } else {
        lappend loads $other
      }
    }
    if {$tie eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    lassign [pin_place [$iterm getMTerm]] x y
    dict lappend tied [[$tie getMaster] getName] [list $x $y $iterm $tie $net]
  }

  # Group neighbours along the edge, one tie cell for each group
  dict for {tie_master pins} $tied {
    set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
    set group {}
    foreach pin [concat $pins [list {}]] {
      if {[llength $group]} {
        set first [lindex $group 0]
        set far [expr {$pin eq {} || [llength $group] >= $fanout
                       || abs([lindex $pin 0] - [lindex $first 0]) + abs([lindex $pin 1] - [lindex $first 1]) > $span}]
        if {$far} {
          set net [lindex $first 4]
          foreach member [lrange $group 1 end] {
            lassign $member x y iterm tie old_net
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr removed
          }
          $net setDoNotTouch true
          incr kept
          set group {}
        }
      }
      if {$pin ne {}} {
        lappend group $pin
      }
    }
  }
}
puts "macro_ties: $kept tie cells serve the macros' constant inputs, $removed removed"
