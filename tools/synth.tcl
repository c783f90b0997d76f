# trisoup_recon synthesis
# Usage: gatesyn tools/synth.tcl flat|units OUT_DIR SDC FILES..

lassign $argv mode out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Read the SS libraries
# Cells first, because the first library sets the time unit, and the macros'
# views last. Flops without a scan twin are barred, so that every register
# can be swapped for an SDFH cell after the floorplan.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHL* DLL*}
read_liberty -dont_use $barred {*}[lsort -unique $cell_libs]
read_liberty $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib

# Keep every register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Keep the units apart for the count by unit
if {$mode eq "units"} {
  set_keep_hierarchy -all
}

# Read the design
puts "synth: reading [llength $rtl_files] files"
read_rtl -top trisoup_recon {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Count no clock tree at the ports
# The port budgets count from the mean clock arrival at the registers, so the
# tree's insertion delay cancels at the ports; counted, it makes the point
# port's outputs unreachable and relaxes every path of the clock.
set_layout_estimate -figures {latency 0}

# Build
# The flat run keeps its inner stages as hints for the equivalence check, and
# clears those of an older run, which would mislead it. The units run writes
# into the same folder, so it keeps none.
puts "synth: building"
if {$mode eq "flat"} {
  file delete -force $out_dir/stages
  synthesize -stages $out_dir/stages
} else {
  synthesize
}
report_results
if {$mode eq "units"} {
  report_cell_usage > $out_dir/cell_usage_by_module.txt
  set usage [open $out_dir/cell_usage_by_module.txt]
  set report [open $out_dir/cells_by_unit.txt w]
  puts $report [format "%-28s %8s %12s" module cells area_um2]
  while {[gets $usage line] >= 0} {
    if {[regexp {^=== (.*) ===$} $line -> module]} {
      continue
    }
    if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
      puts $report [format "%-28s %8d %12.1f" $module $count $area]
    }
  }
  close $usage
  close $report
  puts "synth: cell count by unit written"
  exit
}
write_netlist $out_dir/trisoup_recon.v
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Count threshold flavours
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set netlist [open $out_dir/trisoup_recon.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
close $netlist
set report [open $out_dir/threshold_share.txt w]
dict for {flavour count} $flavours {
  puts $report [format "%-4s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
puts "synth: SLVT share [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]%"
