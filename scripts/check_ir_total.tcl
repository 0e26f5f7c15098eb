package require json

set limit_pct 3.0
set levels {fep_tile CHECK_TILE_REPORT fep_engine CHECK_ENGINE_REPORT}

proc stop {text} {
  puts "IR TOTAL CHECK FAIL: $text"
  exit 2
}

# DROP OF EACH LEVEL
# The figure ir_drop_pct is the worst rail of a level. The ir check's items
# give each rail, and are used only where their worst matches that figure.
set worst {}
set rails {}
foreach {level variable} $levels {
  if {![info exists ::env($variable)]} {
    stop "$variable must name the signoff report of $level"
  }
  set file $::env($variable)
  if {[catch {
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
  } message]} {
    stop "$file cannot be read: $message"
  }
  if {[dict get $report name] ne $level} {
    stop "$file is the report of [dict get $report name], not $level"
  }
  # A miss on the pending list is reported open, and still carries its figure.
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail open}} {
    stop "the ir check did not run in $file"
  }
  if {![dict exists $report checks ir figures ir_drop_pct value]} {
    stop "$file has no ir_drop_pct"
  }
  set figure [dict get $report checks ir figures ir_drop_pct value]
  if {![string is double -strict $figure]} {
    stop "ir_drop_pct in $file is $figure"
  }
  dict set worst $level $figure

  set by_rail {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      set rail [lindex [split [dict get $item name] /] end]
      if {[regexp {^\s*([0-9.]+)\s*%} [dict get $item text] -> value] && [string is double -strict $value]} {
        dict set by_rail $rail $value
      }
    }
  }
  if {[dict size $by_rail] && abs([tcl::mathfunc::max {*}[dict values $by_rail]] - $figure) <= 0.01} {
    dict set rails $level $by_rail
  }
}

# TOTAL BY RAIL
set rows {}
set faults 0
set tile_rails [expr {[dict exists $rails fep_tile] ? [dict get $rails fep_tile] : {}}]
set top_rails [expr {[dict exists $rails fep_engine] ? [dict get $rails fep_engine] : {}}]
if {[dict size $tile_rails] && [lsort [dict keys $tile_rails]] eq [lsort [dict keys $top_rails]]} {
  set basis "each rail from the ir check's items"
  foreach rail [lsort [dict keys $tile_rails]] {
    lappend rows [list $rail [dict get $tile_rails $rail] [dict get $top_rails $rail]]
  }
} else {
  set basis "each level's worst rail, an upper bound of every rail's total"
  lappend rows [list "worst rail" [dict get $worst fep_tile] [dict get $worst fep_engine]]
}

# REPORT
set format "%-12s %12s %12s %10s %8s %s"
puts "static IR drop as a share of the supply, $basis"
puts [format $format rail "fep_tile %" "fep_engine %" "total %" "bar %" verdict]
foreach row $rows {
  lassign $row rail tile top
  set total [expr {$tile + $top}]
  set verdict [expr {$total <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr faults
  }
  puts [format $format $rail [format %.3f $tile] [format %.3f $top] [format %.3f $total] $limit_pct $verdict]
}

if {$faults} {
  puts "IR TOTAL CHECK FAIL: the total exceeds $limit_pct% in $faults of [llength $rows] rows"
  exit 1
}
puts "IR TOTAL CHECK PASS"
