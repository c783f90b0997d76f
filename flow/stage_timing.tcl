# Timing summary by corner

# Write setup and hold slack at each corner, in ps, and the worst paths
proc write_stage_timing {out_dir} {
  file mkdir $out_dir
  set summary [open $out_dir/timing.rpt w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $summary [format "%-5s wns_ps %8.1f  tns_ps %12.1f  hold_wns_ps %7.1f  hold_tns_ps %10.1f" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
    report_checks -path_delay max -corner $name -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $out_dir/setup_paths_$name.rpt
    report_checks -path_delay min -corner $name -group_path_count 5 -digits 1 > $out_dir/hold_paths_$name.rpt
  }
  close $summary
  write_unit_paths $out_dir
  report_clock_skew -digits 1 > $out_dir/clock_skew.rpt
  report_design_area
  foreach line [split [string trim [exec cat $out_dir/timing.rpt]] \n] {
    puts "timing: $line"
  }
}

# Write the worst setup path into each east-end unit and to the point port
# Scan inputs are left out, because the flow leaves scan_en free.
proc write_unit_paths {out_dir} {
  set summary [open $out_dir/unit_paths.rpt w]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {unit endpoints} [list hit_merge [get_pins -quiet {u_hit_merge.*/D}] \
                                   point_scan [get_pins -quiet {u_point_scan.*/D}] \
                                   point_port [get_ports -quiet {m_axis_*}]] {
      if {![llength $endpoints]} {
        error "write_unit_paths: no endpoints for $unit"
      }
      set path [lindex [find_timing_paths -path_delay max -corner $name -to $endpoints] 0]
      puts $summary [format "%-5s %-10s slack_ps %7.1f  from %s  to %s" $name $unit \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
  close $summary
}
