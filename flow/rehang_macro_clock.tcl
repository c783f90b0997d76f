# Macro clock pin on the ungated tree
# Writes a copy of a routed database in which one macro clock pin is taken
# off its clock gate and hung on the gate's own clock input, as a layout whose
# clock hooks lost the gate would be. The equivalence check must fail on it.

read_db $::env(REHANG_INPUT)
set block [ord::get_db_block]

# Find the macro pin and its gate
set instance [$block findInst $::env(REHANG_MACRO)]
if {$instance eq "NULL"} {
  error "rehang: no instance $::env(REHANG_MACRO)"
}
set macro_pin [$instance findITerm $::env(REHANG_PIN)]
set gated_net [$macro_pin getNet]
set gate ""
foreach pin [$gated_net getITerms] {
  if {[$pin isOutputSignal]} {
    set gate [$pin getInst]
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  error "rehang: [$instance getName]/$::env(REHANG_PIN) is not fed by a clock gate"
}
set tree_net [[$gate findITerm CLK] getNet]

# Hang the pin on the tree net
$macro_pin disconnect
$macro_pin connect $tree_net
puts "rehang: [$instance getName]/$::env(REHANG_PIN) moved from [$gated_net getName] to [$tree_net getName]"
write_db $::env(REHANG_OUTPUT)
