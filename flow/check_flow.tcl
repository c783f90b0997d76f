# Routed design check

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "check_flow: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_flow: ok $message"
}

# Check legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  pass "placement is legal"
}

# Check macros inside the core
set core [$block getCoreArea]
set macros 0
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$instance getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$instance getName] lies outside the core"
  }
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$instance getName] is [$instance getPlacementStatus], not fixed"
  }
}
pass "$macros macros inside the core and fixed"

# Check supplies reach every cell
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "no supply net $supply"
    continue
  }
  set unconnected 0
  foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] eq ($supply eq "VDD" ? "POWER" : "GROUND") && [$pin getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fail "$unconnected supply pins are not on $supply"
  }
  if {[catch {check_power_grid -net $supply} message]} {
    fail "power grid of $supply: $message"
  } else {
    pass "$supply reaches every supply pin and its grid is connected"
  }
}

# Check every signal net is routed
set unrouted 0
set examples {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }
}
if {$unrouted} {
  fail "$unrouted signal nets are not routed, such as $examples"
} else {
  pass "every signal net is routed"
}

if {$failures} {
  puts "check_flow: $failures violations"
  exit 2
}
puts "check_flow: all checks pass"
