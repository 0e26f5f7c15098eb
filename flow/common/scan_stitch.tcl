set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan_in\[$chain_count\] has no scan_out"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in port to stitch from"
}

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

# CHAIN ORDER
# Each chain takes a band of rows with an equal share of the flops, the first
# band at the north. Inside a band the chain snakes through an even number of
# strips about four rows high, starting and ending at the east edge where the
# scan pins are.
set strip_target [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_height [lsort -integer -decreasing -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set top [lindex $band 0 2]
  set height [expr {$top - [lindex $band end 2] + 1}]
  set strip_count [expr {2 * max(1, round($height / (2.0 * $strip_target)))}]
  set strips [lrepeat $strip_count {}]
  foreach flop $band {
    set strip [expr {min($strip_count - 1, ($top - [lindex $flop 2]) * $strip_count / $height)}]
    lset strips $strip [concat [lindex $strips $strip] [list $flop]]
  }
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set westward [expr {$strip % 2 == 0}]
    set sorted [lsort -integer -index 1 [expr {$westward ? "-decreasing" : "-increasing"}] [lindex $strips $strip]]
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
  }
  lappend chains $order
}

# SYNCHRONIZERS
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the flop before it.
set first_stage {*_sync/meta*}
set synchronizers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  foreach inst $order {
    if {[string match $first_stage [$inst getName]]} {
      incr synchronizers
    }
  }
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $first_stage [[lindex $order $end] getName]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  if {[string match $first_stage [[lindex $order end] getName]]} {
    error "chain $chain holds only synchronizer first stages"
  }
  lset chains $chain $order
}
utl::report "$synchronizers synchronizer first stages among the scan flops"

# STITCH
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set x [[$block getDieArea] xMax]
  set y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
    }
    set previous [$qn getNet]
    lassign [$inst getLocation] inst_x inst_y
    incr wire [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    set x $inst_x
    set y $inst_y
  }

  # The RTL ties each scan output low until the chains exist.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  utl::report [format "Scan chain %d: %d flops, %.0f um from scan_in to the last flop" \
    $chain [llength [lindex $chains $chain]] [expr {$wire / double($dbu)}]]
}
