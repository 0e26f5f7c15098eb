# DETOURS
# A net whose global route or detailed route runs far outside the box of its
# pins. The repair and the ECO route every net again and judge the changed
# nets only by their placement, so a detour reaches sign-off unseen unless
# the stage itself stops on it.

# LIMITS
# On the routed top before the route repair of run release-9, no net's
# guides reached more than 9.4 um outside its pins' box, and no net's routed
# length exceeded twice its half perimeter by more than 28.9 um
# (u_queue/net5680, 42 pins); after the full global route of the repaired
# placement the farthest guide reached 9.7 um. The detoured nets of that
# run's repair reached 218 um and more outside their pins' box and exceeded
# twice their half perimeter by 417 um and more.
set ::detour_guide_limit 20
set ::detour_route_limit 50

# Global route: nets whose guides reach more than limit um, summed over the
# four sides, outside the box of their pins. Returns {name extension} pairs.
proc guide_detours {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set pins [$net getTermBBox]
    set x0 [$pins xMin]
    set y0 [$pins yMin]
    set x1 [$pins xMax]
    set y1 [$pins yMax]
    set g0 $x0
    set h0 $y0
    set g1 $x1
    set h1 $y1
    foreach guide $guides {
      set box [$guide getBox]
      set g0 [expr {min($g0, [$box xMin])}]
      set h0 [expr {min($h0, [$box yMin])}]
      set g1 [expr {max($g1, [$box xMax])}]
      set h1 [expr {max($h1, [$box yMax])}]
    }
    set out [expr {double(($x0 - $g0) + ($y0 - $h0) + ($g1 - $x1) + ($h1 - $y1)) / $dbu}]
    if {$out > $limit} {
      lappend found [list [$net getName] $out]
    }
    incr checked
  }
  if {$checked == 0} {
    error "DETOURS: no net has a global route"
  }
  utl::report [format "global route: %d nets checked, %d more than %.0f um outside their pins' box" \
    $checked [llength $found] $limit]
  return $found
}

# Detailed route: nets whose routed length exceeds twice the half perimeter
# of their pins' box plus limit um. Returns {name length half-perimeter}
# triples. A routed net missing from the router's length report, or a line of
# the report that does not parse, stops the check.
proc route_detours {limit file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  suppress_message GRT 239
  suppress_message GRT 240
  report_wire_length -net * -detailed_route -file $file
  unsuppress_message GRT 239
  unsuppress_message GRT 240
  set length {}
  set channel [open $file]
  set header [gets $channel]
  if {![string match "tool net total_wl*" $header]} {
    close $channel
    error "DETOURS: unexpected header in $file: $header"
  }
  while {[gets $channel line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) ([0-9]+)\s*$} $line -> name wl pins]} {
      close $channel
      error "DETOURS: unparsed line in $file: $line"
    }
    dict set length $name $wl
  }
  close $channel
  set found {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $length $name]} {
      error "DETOURS: routed net $name has no length in $file"
    }
    set wl [dict get $length $name]
    set pins [$net getTermBBox]
    set half [expr {double([$pins dx] + [$pins dy]) / $dbu}]
    if {$wl > 2 * $half + $limit} {
      lappend found [list $name $wl $half]
    }
    incr checked
  }
  if {$checked == 0} {
    error "DETOURS: no routed net"
  }
  utl::report [format "detailed route: %d nets checked, %d longer than twice their half perimeter plus %.0f um" \
    $checked [llength $found] $limit]
  return $found
}
