# Detailed route report

set out_dir $::env(ROUTE_OUT)
file mkdir $out_dir

# Count the router's markers
set markers 0
set by_type [dict create]
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set report [open $drc_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
      incr markers
      dict incr by_type [string trim $type]
    }
  }
  close $report
  file copy -force $drc_file $out_dir/route_drc.rpt
}

# Sum the signal wire length
set block [ord::get_db_block]
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
  }
}
set wire_length [expr {$wire_length / [$block getDbUnitsPerMicron]}]

set summary [open $out_dir/route.rpt w]
puts $summary "router_markers $markers"
dict for {type count} $by_type {
  puts $summary "  $type $count"
}
puts $summary [format "wire_length_um %.0f" $wire_length]
close $summary
puts "route_report: $markers markers, [format %.0f $wire_length] um of signal wire"
