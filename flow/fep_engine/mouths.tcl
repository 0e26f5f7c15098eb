source [file join [file dirname [info script]] geometry.tcl]

# PORT BUFFERS
# The flow buffers the ports only after this hook, so we do it here, with the
# platform's dont-use list, to fence the buffers with their registers.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# Lists of instances are sorted by name: sorted as handles, they follow the
# objects' addresses in memory, which differ from run to run, and the
# detailed placer takes a fence's cells in the order of its group, so the
# placement did not repeat.
proc by_name {insts} {
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc port_buffers {pattern} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach glob $pattern {
      if {[string match $glob [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
          lappend cells [$iterm getInst]
        }
      }
    }
  }
  return [by_name $cells]
}

# The registers right behind a link: the endpoints that its inputs reach and
# the startpoints of its outputs.
proc port_registers {pattern} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set cells {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  return [by_name $cells]
}

# Fences the cells against one side of the channel mouth, in a box deep
# enough to fill its rows to half. The tiles' halo leaves about 8 um of rows
# in the 10 um channel.
proc fence_mouth {name cells side} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [tile_side]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_base [lindex [[lindex [$block getRows] 0] getOrigin] 1]

  # Box edges on the site and row grid, or the detailed placer finds cells
  # astride them.
  set low [expr {$row_base + (($tile - $row_base + $row_height - 1) / $row_height) * $row_height}]
  set high [expr {$row_base + (([$die yMax] - $tile - $row_base) / $row_height) * $row_height}]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set depth [expr {max(2000, int($area / 0.5 / ($high - $low - 2000)))}]
  set depth [expr {(($depth + $site_width - 1) / $site_width) * $site_width}]
  if {$side eq "west"} {
    set box [list 0 $low $depth $high]
  } else {
    set right [expr {([$die xMax] / $site_width) * $site_width}]
    set box [list [expr {$right - $depth}] $low $right $high]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "$name: [llength $cells] cells fenced in [lmap value $box {ord::dbu_to_microns $value}]"
}

# MOUTHS
set west_buffers [port_buffers pair_*]
set east_buffers [port_buffers {axis_* dec_*}]
fence_mouth west_mouth [concat $west_buffers [port_registers pair_*]] west
fence_mouth east_mouth [concat $east_buffers [port_registers {axis_* dec_*}]] east

# Timing-driven placement starts by removing buffers, those of the ports
# too, so every port buffer is held until global placement is done. Held
# only at the mouths, the register port lost the buffers of reg_req and
# reg_rst_n. Clock ports have no buffer, and the scan ports get theirs when
# the chains are stitched.
set ::fep_held_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk reg_clk}} {
    continue
  }
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::fep_held_port_buffers [$iterm getInst]
    }
  }
}
set ::fep_held_port_buffers [by_name $::fep_held_port_buffers]
foreach inst $::fep_held_port_buffers {
  $inst setDoNotTouch 1
}
puts "[llength $::fep_held_port_buffers] port buffers held through global placement"
