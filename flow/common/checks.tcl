proc check_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid).*$} $log]
  if {[llength $unmatched]} {
    error "$sdc matches nothing for:\n[join $unmatched \n]"
  }
  check_constrained
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup: the design is not fully constrained"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}
