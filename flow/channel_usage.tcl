source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# BUS CHANNEL
# The channel runs between the partition columns. Its usage is read from the route guides
# that cross lines across it, against the upright tracks that the layer adjustments leave.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set left 0
set right 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dg_diffuse"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] dx] / 2} {
    set left [expr {max($left, [$box xMax])}]
  } else {
    set right [expr {min($right, [$box xMin])}]
  }
}
set width [ord::dbu_to_microns [expr {$right - $left}]]

set layers {Metal2 Metal4 TopMetal1}
# Adjustments as in flow/dg_top/route_layers.tcl
set capacity 0.0
set adjustment [dict create Metal2 0.3 Metal4 0.1 TopMetal1 0.1]
foreach layer $layers {
  lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
  set pitch [ord::dbu_to_microns $step]
  set tracks($layer) [expr {$width / $pitch * (1.0 - [dict get $adjustment $layer])}]
  set capacity [expr {$capacity + $tracks($layer)}]
}

set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set cuts {}
for {set y 300} {$y < $die_height - 50} {incr y 100} {
  lappend cuts $y
}
foreach y $cuts {
  foreach layer $layers {
    set crossing($y,$layer) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box dy] <= [$box dx]} {
      continue
    }
    foreach y $cuts {
      set cut [ord::microns_to_dbu $y]
      if {[$box yMin] < $cut && [$box yMax] > $cut} {
        incr crossing($y,$layer)
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/5_1_channel_usage.txt w]
puts $report [format "channel x %.1f to %.1f um, %.1f um wide, usable upright tracks %.0f" \
  [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] $width $capacity]
puts $report [format "%8s %8s %8s %10s %8s %7s" y_um Metal2 Metal4 TopMetal1 wires usage]
set worst 0.0
foreach y $cuts {
  set wires 0
  foreach layer $layers {
    incr wires $crossing($y,$layer)
  }
  set usage [expr {100.0 * $wires / $capacity}]
  set worst [expr {max($worst, $usage)}]
  puts $report [format "%8d %8d %8d %10d %8d %6.1f%%" $y $crossing($y,Metal2) $crossing($y,Metal4) \
    $crossing($y,TopMetal1) $wires $usage]
}
puts $report [format "worst usage %.1f%%" $worst]
close $report
