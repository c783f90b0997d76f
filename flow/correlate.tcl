# Routed timing against sign-off

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out_dir $::env(CORRELATE_OUT)
file mkdir $out_dir

# Time as the post-route ECO does
source $::env(FLOW_DIR)/routed_timing.tcl
read_routed_modes $out_dir
read_scene_parasitics $::env(CORRELATE_SPEF)
refresh_port_budgets
read_scene_parasitics $::env(CORRELATE_SPEF)

# Find a path's start as an object
# A register starts at its clock pin, so it is named by its instance.
proc start_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set cell [get_cells -quiet [string map {\\ \\\\ [ \\[ ] \\]} [file dirname $name]]]
  if {![llength $cell]} {
    error "correlate: no start $name"
  }
  return $cell
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    error "correlate: no end $name"
  }
  return $pin
}

# Time each listed path in its scene
set scenes {func,SS slow func,FF fast shift,SS shift_slow shift,FF shift_fast}
set paths [open $::env(CORRELATE_PATHS)]
set count 0
while {[gets $paths line] >= 0} {
  lassign [split $line \t] mode corner check endpoint startpoint
  if {$mode eq "mode"} {
    continue
  }
  set scene [dict get $scenes $mode,$corner]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set file $out_dir/path_[format %03d $count].json
  report_checks -scene $scene -path_delay $side -from [start_object $startpoint] -to [end_object $endpoint] \
    -format json > $file
  incr count
}
close $paths
puts "correlate: timed $count paths"
