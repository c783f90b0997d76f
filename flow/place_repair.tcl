# Setup repair after placement

# Let neighbouring constant macro inputs share tie cells
# The resizer has just given every constant input a tie cell of its own.
source $::env(FLOW_DIR)/macro_ties.tcl

# Buffer the inputs that port buffering left out
# Port buffering left scan_in[11] driving its first scan flop straight from
# the pin. Inverters count as buffers here, since the chains invert.
set block [ord::get_db_block]
set port_buffer BUFx3_ASAP7_75t_SL
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set unbuffered 0
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$port getName]]] \
      -buffer_name input_$name -net_name input_${name}_net
    puts "place_repair: buffered input [$port getName]"
  }
}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
report_worst_slack -max -digits 1
