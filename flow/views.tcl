# Hand-off views

set view $::env(VIEW)
set out $::env(VIEW_OUT)
set design $::env(DESIGN_NAME)
puts "views: $view to $out"

switch $view {
  lef {
    read_db $::env(VIEW_ODB)

    # Block every layer in use
    # The top then treats the block as a whole and joins it only at its pins.
    write_abstract_lef -bloat_occupied_layers $out
  }

  lef_readback {
    # Read the abstract as the top will, with the technology alone
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "views: no macro $design in $::env(VIEW_LEF)"
    }

    # List what was read
    set report [open $out w]
    puts $report "macro [$master getName]"
    puts $report "class [$master getType]"
    puts $report "size_um [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
    foreach term [$master getMTerms] {
      puts $report "pin [$term getName] [$term getIoType] [$term getSigType]"
    }
    puts $report "obstructions [llength [$master getObstructions]]"
    close $report
    puts "views: read back $design with [llength [$master getMTerms]] pins"
  }

  netlist {
    read_db $::env(VIEW_ODB)
    set block [ord::get_db_block]

    # Find fill, decap and tap masters
    set physical {}
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
    set physical [lsort -unique $physical]
    puts "views: leaving out [llength $physical] physical masters"

    # Write the netlist without them
    write_verilog -remove_cells $physical $out

    # Keep them, with the supplies, for LVS
    write_verilog -include_pwr_gnd $::env(VIEW_LVS_OUT)
  }

  lib {
    # Load one corner only
    # With both corners loaded, the fast model took some of the slow corner's
    # values, the clock-to-output among them, which hides hold misses at the top.
    if {![llength $::env(VIEW_LIBS)]} {
      error "views: no Liberty for the $::env(VIEW_CORNER) corner"
    }
    foreach library $::env(VIEW_LIBS) {
      read_liberty $library
    }
    read_db $::env(VIEW_ODB)

    # Constrain as after the tree
    # The parasitics come first, as in sign-off, so that the port budgets
    # count from the register at the extracted mean clock arrival, and again
    # after the SDC, whose output loads are timed only once it is read again.
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    puts "views: $mode $corner setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out
  }

  default {
    error "views: unknown view $view"
  }
}
