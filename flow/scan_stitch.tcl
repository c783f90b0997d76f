# Scan chain stitch

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops by location
set flops {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    lassign [$instance getLocation] x y
    lappend flops [list $x $y $instance]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains"
}

# Cut the die into vertical stripes of equal flop count
# Each stripe is walked up its west half and down its east half, so a chain
# runs short and local and both its ends lie at the south edge, where the
# scan pins are. A chain that ended at the north edge left its scan output
# 150 um of wire from the pin, more than the 280 ps budget allows at 625 ps.
set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set middle [expr {($first + $last) / 2}]
  set up [lsort -integer -index 1 [lrange $by_x $first $middle]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x [expr {$middle + 1}] $last]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Keep synchronizer stages and the control domain off the chain ends
# A first stage that ends a chain would feed the scan output straight from a
# metastable flop, and a flop of the APB domain would make the scan output,
# which is timed on clk, a crossing in functional mode.
proc is_first_stage {instance} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern [$instance getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {instance} {
  set pin [$instance findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [is_first_stage [lindex $members $end]]} {
    incr end -1
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  foreach instance $members {
    set pin [$instance findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $instance]
  }

  # Replace the tie on the scan output by the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach pin [$tie_net getITerms] {
      if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan_stitch: chain $chain has [llength $members] flops"
}
