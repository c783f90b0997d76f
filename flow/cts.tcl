# Clock tree preparation

set block [ord::get_db_block]

# Take the macros off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers around them, so their clock pins are left open here
# and joined to the register tree afterwards.
set ::macro_clock_pins {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$instance getName] $pin_name]
    $pin disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Estimate clock wires on M5
# The platform's clock wire value is about 2.7 times the resistance of M5,
# where the tree is routed, and would overstate the insertion delay.
set_wire_rc -clock -layer M5
