# Placement report

set out_dir $::env(PLACE_OUT)
file mkdir $out_dir

# Write the placed DEF
write_def $out_dir/trisoup_recon.def
puts "place_report: wrote $out_dir/trisoup_recon.def"

# Report slow-corner timing
estimate_parasitics -placement
set report [open $out_dir/timing.rpt w]
puts $report "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
source $::env(FLOW_DIR)/stage_timing.tcl
write_unit_paths $out_dir
report_design_area
puts "place_report: [exec cat $out_dir/timing.rpt]"
