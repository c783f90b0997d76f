# Global route report

source $::env(FLOW_DIR)/stage_timing.tcl
set out_dir $::env(ROUTE_OUT)
file mkdir $out_dir

# Count congested tiles
set congested 0
if {[file exists $::global_route_congestion_report]} {
  set report [open $::global_route_congestion_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr congested
    }
  }
  close $report
  file copy -force $::global_route_congestion_report $out_dir/congestion.rpt
}
set summary [open $out_dir/global_route.rpt w]
puts $summary "congested_tiles $congested"
close $summary
puts "global_route_report: $congested congested tiles"

# Report timing on the global routes
write_stage_timing $out_dir/global
