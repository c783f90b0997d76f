# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_net [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin
# odb cannot swap masters whose pins differ, so each flop is rebuilt under
# its own name on the same nets. Scan inputs stay open until the stitch.
set swapped 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$instance getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$instance findITerm $pin] getNet]
  }
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Check that no plain flop is left
set plain 0
foreach instance [$block getInsts] {
  if {[string match DFF* [[$instance getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain plain flops left"
if {$plain} {
  error "scan_swap: $plain flops have no scan twin"
}
