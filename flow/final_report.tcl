# Final timing

source $::env(FLOW_DIR)/stage_timing.tcl

# Annotate each corner from the extracted SPEF
# One plain read_spef leaves the fast corner with the slow corner's values.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
} else {
  puts "final_report: no SPEF, so timing is from the global routes"
}
write_stage_timing $::env(FINAL_OUT)
