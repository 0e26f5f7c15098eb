# Until the chains are stitched, each scan input takes its own flop's output,
# so that the pin is driven and its hold is repaired like a chain link's.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::report "Swapped $swapped flops for scan flops"
  return $swapped
}
