# Routed parasitics

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts their resistance
# The technology LEF has none for its cut layers, and the extraction would
# take every via as a short. The platform's RC settings give them in
# kilohms, the libraries' unit.
set settings [open $::env(EXTRACT_RC_SETTINGS)]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "extract_rc: no layer $layer in the technology"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "extract_rc: no via resistance in $::env(EXTRACT_RC_SETTINGS)"
}
puts "extract_rc: $cuts cut layers given a resistance"

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_rc: wrote $::env(EXTRACT_SPEF)"
