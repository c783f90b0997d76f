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
  set ::routed_mode_sdcs [list shift $::env(SHIFT_SDC_FILE)]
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
    lappend ::routed_mode_sdcs ${mode}_model $model_sdc
  }
  set_mode func
}

# Count the port budgets from the extracted clock arrivals
# The SDC sets each port's delay from the register that stands at the mean
# clock arrival when it is read, so a session that reads it before the
# parasitics counts from a register chosen on other wires. Sign-off reads
# the parasitics first. In run 33 the final report so counted the point
# port's ready 17 ps worse than sign-off, and the ECO 3.7 ps better. Every
# mode's constraints are therefore read again once the extraction is in.
proc refresh_port_budgets {} {
  set ::clock_tree_built 1
  set_mode func
  source $::env(CTS_SDC_FILE)
  if {[info exists ::routed_mode_sdcs]} {
    foreach {mode sdc} $::routed_mode_sdcs {
      read_sdc -mode $mode $sdc
    }
  }
  set_mode func
  puts "refresh_port_budgets: constraints read again on the extracted clock arrivals"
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
  read_scene_parasitics $spef
  refresh_port_budgets
  read_scene_parasitics $spef
}

# Read a SPEF into every scene
# It is read again after the constraints, because a load that the SDC sets
# after an arrival was asked for is timed wrongly until the SPEF is read
# again.
proc read_scene_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
