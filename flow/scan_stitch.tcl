# FIRST PLACEMENT
# Every pin is fixed, so the flow skips its placement without pins. Chains are ordered on this one.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# LINK REGISTERS
# A partition puts its link registers beside their pins before the chains are ordered.
if {[info exists ::env(LINK_PORTS)]} {
  source [file join [file dirname [info script]] link_registers.tcl]
}

set block [ord::get_db_block]
set db [ord::get_db]
set max_chain 1000
set band_height 30.0

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { utl::error FLW 910 "Scan: no clock port found behind [$inst getName]." }
  dict lappend domains $root $inst
}

# SYNCHRONIZERS
# A chain must not end on, or branch from, a synchronizer's first stage, so each first stage
# (named meta) is followed directly by the flop that it feeds.
set follower {}
set followers {}
dict for {root insts} $domains {
  foreach inst $insts {
    if {![regexp {(^|\.)meta(\$|$)} [$inst getName]]} continue
    foreach iterm [[scan_output_net $inst] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
        dict set follower [$inst getName] $load
        dict set followers [$load getName] 1
      }
    }
    if {![dict exists $follower [$inst getName]]} {
      utl::error FLW 911 "Scan: synchronizer stage [$inst getName] feeds no flop."
    }
  }
}

# ORDER
# Each clock's flops are cut into vertical bands of equal count, one band a chain, and each
# band is walked in rows 30 um high, alternately east and west.
proc scan_order {insts count band_height} {
  upvar follower follower followers followers
  set units {}
  foreach inst $insts {
    if {[dict exists $followers [$inst getName]]} continue
    lappend units [list {*}[scan_location $inst] $inst]
  }
  set units [lsort -real -index 0 $units]
  set chains {}
  set size [expr {int(ceil([llength $units] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $units [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set rows {}
    foreach unit $band {
      dict lappend rows [expr {int([lindex $unit 1] / $band_height)}] $unit
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      foreach unit [lsort -real $direction -index 0 [dict get $rows $row]] {
        set inst [lindex $unit 2]
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} { lappend order [dict get $follower [$inst getName]] }
      }
    }
    lappend chains $order
  }
  return $chains
}

# STITCHING
# The scan output port loses its tie cell and is driven through a buffer from the last flop.
# At the top, where SCAN_GATED_OUTPUTS is set, an AND with scan_en holds the port low in
# functional mode instead.
proc scan_connect_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  set name "scan_out_driver_[regsub -all {\W} $port _]"
  if {[info exists ::env(SCAN_GATED_OUTPUTS)]} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
    [$driver findITerm B] connect [[$block findBTerm scan_en] getNet]
  } else {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $port_net
}

set stitched 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] root first count
  if {![dict exists $domains $root]} { utl::error FLW 912 "Scan: no flops on clock $root." }
  set chain_index $first
  foreach chain [scan_order [dict get $domains $root] $count $band_height] {
    # An overlong chain is stitched all the same and left for the floorplan check to fail.
    if {[llength $chain] > $max_chain} {
      utl::warn FLW 913 "Scan: chain $chain_index holds [llength $chain] flops, over $max_chain."
    }
    set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $inst]
    }
    scan_connect_out "scan_out\[$chain_index\]" $net
    utl::info FLW 902 "Scan: chain $chain_index on $root holds [llength $chain] flops."
    incr stitched [llength $chain]
    incr chain_index
  }
  dict unset domains $root
}
if {[dict size $domains]} {
  utl::error FLW 914 "Scan: no chains given for clocks [dict keys $domains]."
}

# PARTITION CHAINS
# Each chain of a hardened partition leaves through a lockup latch, which is open while the clock
# is low, so that the next flop of the top clocks its data half a cycle later.
if {[info exists ::env(SCAN_PARTITIONS)]} {
  set high [odb::dbNet_create $block scan_lockup_high]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  [$tie findITerm L_HI] connect $high
  foreach partition $::env(SCAN_PARTITIONS) {
    set inst [$block findInst $partition]
    set clock [[$inst findITerm clk] getNet]
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
      set port_net [$iterm getNet]
      set name "scan_lockup_${partition}_[regsub -all {\W} [[$iterm getMTerm] getName] _]"
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
      set inner [odb::dbNet_create $block "${name}_d"]
      $iterm connect $inner
      [$latch findITerm D] connect $inner
      [$latch findITerm GATE_N] connect $clock
      [$latch findITerm RESET_B] connect $high
      set port [[lindex [$port_net getBTerms] 0] getName]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latched
      scan_connect_out $port $latched
    }
  }
}
utl::info FLW 903 "Scan: $stitched flops stitched."

# SUPPLIES
# The drivers, gates and latches made here came after the grid's connections, so they are
# joined to the supplies by the grid's own rules.
global_connect
