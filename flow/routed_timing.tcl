# Routed timing session

# Read both modes at both corners, and the views' model constraints
# The functional SDC is read again with the tree built, so that the port
# budgets count from the clock's mean arrival. The model modes drop the input
# drivers, as the timing views do, so that their ports are repaired for a
# top that drives them ideally. They are timed at the fast corner only,
# where hold binds.
proc read_routed_modes {out_dir} {
  set ::clock_tree_built 1
  set_mode func
  source $::env(CTS_SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  foreach {mode sdc} [list func $::env(CTS_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set model_sdc $out_dir/${mode}_model.sdc
    set source [open $sdc]
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_sdc -mode ${mode}_model $model_sdc
    define_scene ${mode}_model_fast -mode ${mode}_model -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func
}

# Extract the routed wires for every scene
# The sign-off extraction is run on a DEF of the database, with the
# platform's cut resistances, because the layout tool's own extraction read
# clock nets faster and port nets heavier than it (6.6 ps of hold on the
# worst record port path, run 20). Each scene reads the SPEF on its own,
# because one plain read leaves the fast corner with the slow corner's values.
proc read_routed_parasitics {spef} {
  file mkdir [file dirname $spef]
  set def [file rootname $spef]_extract.def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set command [list env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def \
    EXTRACT_RC_SETTINGS=$::env(EXTRACT_RC_SETTINGS) EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    {*}$::env(EXTRACT_SHELL) $::env(FLOW_DIR)/extract_rc.tcl]
  set started [clock seconds]
  set log [file rootname $spef]_extract.log
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "read_routed_parasitics: extraction failed, see $log: $message"
  }
  file delete $def
  puts "read_routed_parasitics: extracted in [expr {[clock seconds] - $started}] s"
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
