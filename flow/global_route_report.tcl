# Global route report

source $::env(FLOW_DIR)/stage_timing.tcl
set out_dir $::env(ROUTE_OUT)
file mkdir $out_dir
file delete -force {*}[glob -nocomplain $out_dir/congestion*.rpt]

# Count overflowing gcell edges in each route of the stage
# The router writes a report only where edges overflow, and the stage's
# first step deletes the reports of an earlier run, so a missing report
# stands for none.
set summary [open $out_dir/global_route.rpt w]
set total 0
foreach {name report} [list first $::global_route_congestion_report \
                            after_repair_design $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
                            after_repair_timing $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
                            after_power_recovery $::env(REPORTS_DIR)/congestion_post_recover_power.rpt] {
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type*" $line]} {
        incr edges
      }
    }
    close $handle
    file copy -force $report $out_dir/congestion_$name.rpt
  }
  puts $summary "overflow_edges $name $edges"
  set total [expr {$total + $edges}]
}
close $summary
puts "global_route_report: $total overflowing gcell edges over the stage's routes"

# Report timing on the global routes
write_stage_timing $out_dir/global
