# Clock tree preparation

set block [ord::get_db_block]

# Take the macro clock gates off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers around them. Each macro clock pin is fed by its own
# clock gate, so the gate's clock input is left open here and joined to the
# register tree afterwards, and the net from the gate to the pin is kept. A
# bitmap bank's two clock pins share one gate.
set ::macro_clock_gates {}
set gate_pins [dict create]
set gate_macros [dict create]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$instance getName]/$pin_name is not fed by a clock gate"
    }
    dict lappend gate_pins [$gate getName] $pin_name
    dict set gate_macros [$gate getName] [$instance getName]
  }
}
dict for {gate_name pins} $gate_pins {
  lappend ::macro_clock_gates [list $gate_name [dict get $gate_macros $gate_name] $pins]
  [[$block findInst $gate_name] findITerm CLK] disconnect
}
puts "cts: [llength $::macro_clock_gates] macro clock gates taken off the tree"

# Estimate clock wires on M5
# The platform's clock wire value is about 2.7 times the resistance of M5,
# where the tree is routed, and would overstate the insertion delay.
set_wire_rc -clock -layer M5
