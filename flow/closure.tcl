source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS
# The flow's own extraction was 0.23 ns optimistic on the top's worst path in release 1.3, so
# the routed layout is judged, and repaired where needed, on sign-off's extraction of each corner.
set extraction $::env(CLOSURE_EXTRACTION)
read_spef -corner slow $extraction/slow_1p08V_125C.spef
read_spef -corner fast $extraction/fast_1p32V_m40C.spef

set setup_margin $::env(CLOSURE_SETUP_MARGIN)
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set report_file $::env(CLOSURE_REPORT)

proc judge {report_file round} {
  set report [open $report_file a]
  set worst {}
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "%s %s setup %.4f hold %.4f" $round $corner $setup $hold]
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $report_file.$round.$corner.setup
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $report_file.$round.$corner.hold
    lappend worst $setup $hold
  }
  close $report
  return $worst
}

file delete $report_file
lassign [judge $report_file routed] slow_setup slow_hold fast_setup fast_hold
set needs_setup [expr {min($slow_setup, $fast_setup) < $setup_margin}]
set needs_hold [expr {min($slow_hold, $fast_hold) < $hold_margin}]

if {!$needs_setup && !$needs_hold} {
  puts "closure: met on sign-off's extraction, the routed layout is kept"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
# Only new and resized cells may move, so every other cell is locked around legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
if {$needs_setup} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {$needs_hold} {
  repair_timing -hold -hold_margin $hold_margin
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps every wire whose pins stayed where they were, so each net that reaches a
# new, resized or moved cell loses its wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_closure_drc.rpt -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_closure_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "closure: the repair left unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
