source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set added {}
set touched {}
# Each net's pins at the start, so that every net whose pins change is routed again
proc pin_key {net} {
  set key {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend key "[$inst getName]/[[$pin getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $key]
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    set start_pins($net) [pin_key $net]
  }
}

remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]

# QUERIES
proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# A register's output net, checked against the flip-flop that synthesis named after it
proc register_net {name} {
  set net [existing_net $name]
  set cell [string map {\\ {}} [[[$net getFirstOutput] getInst] getName]]
  if {[string first "$name\$" $cell] != 0} {
    error "$name is driven by $cell, not by its register"
  }
  lappend ::touched $net
  return $net
}

proc register {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

# NEW CELLS
# Each gate gets a fresh output net; inputs are nets.
set serial 0
proc cell {master inputs output_pin} {
  incr ::serial
  set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_depth_limits_$::serial"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $::block "eco_depth_limits_net_$::serial"]
  [$inst findITerm $output_pin] connect $out
  lappend ::added $inst
  return $out
}

proc inv {a} { cell sg13g2_inv_1 [list A $a] Y }
proc and2 {a b} { cell sg13g2_and2_1 [list A $a B $b] X }
proc and3 {a b c} { cell sg13g2_and3_1 [list A $a B $b C $c] X }
proc or2 {a b} { cell sg13g2_or2_1 [list A $a B $b] X }
proc nor2 {a b} { cell sg13g2_nor2_1 [list A $a B $b] Y }
proc nor4 {a b c d} { cell sg13g2_nor4_1 [list A $a B $b C $c D $d] Y }
proc and_not {a b} { cell sg13g2_nor2b_1 [list A $b B_N $a] Y }
proc a21o {a1 a2 b1} { cell sg13g2_a21o_1 [list A1 $a1 A2 $a2 B1 $b1] X }
proc mux2 {select a0 a1} { cell sg13g2_mux2_1 [list S $select A0 $a0 A1 $a1] X }

# Carry out of a + b + carry_in over equal-length bit lists, least significant first. It
# compares: a + ~b carries exactly when a > b, and a + ~b + 1 when a >= b.
proc carry {a b carry_in} {
  if {$carry_in} {
    set c [or2 [lindex $a 0] [lindex $b 0]]
  } else {
    set c [and2 [lindex $a 0] [lindex $b 0]]
  }
  foreach x [lrange $a 1 end] y [lrange $b 1 end] {
    set c [a21o [or2 $x $y] $c [and2 $x $y]]
  }
  return $c
}

# New flip-flops take the synthesized name, so that the equivalence check pairs them. Clock,
# scan enable and reset are joined after placement, from the nearest existing nets.
set new_registers {}
proc flop {name} {
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] [string map {[ \\[ ] \\]} $name]]
  set q [odb::dbNet_create $::block [regsub {\$.*} $name ""]]
  [$inst findITerm Q] connect $q
  lappend ::added $inst
  lappend ::new_registers $inst
  return $inst
}

proc q {inst} {
  return [[$inst findITerm Q] getNet]
}

proc load {inst net} {
  [$inst findITerm D] connect $net
}

proc q_or_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
}

# Nets once each, in the order of their names, so that a run repeats exactly
proc by_name {nets} {
  set named {}
  foreach net $nets {
    dict set named [$net getName] $net
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc by_x {a b} {
  lassign [centre [$a getInst]] ax ay
  lassign [centre [$b getInst]] bx by
  return [expr {$ax == $bx ? $ay - $by : $ax - $bx}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers whose next state changes: D moves to a new net driven from the old one
set redirected {}
proc redirect_d {inst new_net} {
  set pin [$inst findITerm D]
  lappend ::redirected $pin
  set old [$pin getNet]
  lappend ::touched $old
  $pin disconnect
  $pin connect $new_net
}

# REGISTER PORT
for {set i 0} {$i < 12} {incr i} {
  set address($i) [register_net "u_reg_bridge.reg_address\[$i\]"]
}
for {set i 0} {$i < 32} {incr i} {
  set data($i) [register_net "u_reg_bridge.reg_write_data\[$i\]"]
}
set request [register_net u_reg_bridge.reg_request]
set write [register_net u_reg_bridge.reg_write]
set frame_accepted [register_net u_video_in.frame_accepted]
set tile_start [register_net u_scene.tile_start]

# ADDRESS DECODE
# 0x048 has bits 3 and 6 set, ID at 0x000 none.
set others_zero [and3 \
  [nor4 $address(0) $address(1) $address(2) $address(4)] \
  [nor4 $address(5) $address(7) $address(8) $address(9)] \
  [nor2 $address(10) $address(11)]]
set hit_limits [and3 $others_zero $address(3) $address(6)]
set hit_id [and2 $others_zero [nor2 $address(3) $address(6)]]
set read [and_not $request $write]
set load_limits [and3 $request $write $hit_limits]
set read_limits [and2 $read $hit_limits]
set read_id [and2 $read $hit_id]

# DEPTH_LIMITS AND ITS COPIES
# MAX resets to 1023 and the kit has no set flip-flop, so the MAX registers hold its complement,
# as synthesis builds them.
for {set i 0} {$i < 10} {incr i} {
  set host_min($i) [flop "u_regs.depth_min\[$i\]\$_DFFE_PN0P_"]
  set host_max_n($i) [flop "u_regs.depth_max\[$i\]\$_DFFE_PN1P_"]
  set frame_min($i) [flop "u_regs.frame_depth_min\[$i\]\$_DFFE_PN0P_"]
  set frame_max_n($i) [flop "u_regs.frame_depth_max\[$i\]\$_DFFE_PN1P_"]
  set tile_min_reg($i) [flop "u_regs.tile_depth_min\[$i\]\$_DFFE_PN0P_"]
  set tile_max_n_reg($i) [flop "u_regs.tile_depth_max\[$i\]\$_DFFE_PN1P_"]
  set min($i) [q $host_min($i)]
  set max_n($i) [q $host_max_n($i)]
  set tile_min($i) [q $tile_min_reg($i)]
  set tile_max_n($i) [q $tile_max_n_reg($i)]
}

for {set i 0} {$i < 10} {incr i} {
  load $host_min($i) [mux2 $load_limits $min($i) $data($i)]
  load $host_max_n($i) [mux2 $load_limits $max_n($i) [inv $data([expr {$i + 16}])]]
  load $frame_min($i) [mux2 $frame_accepted [q $frame_min($i)] $min($i)]
  load $frame_max_n($i) [mux2 $frame_accepted [q $frame_max_n($i)] $max_n($i)]
  load $tile_min_reg($i) [mux2 $tile_start $tile_min($i) [q $frame_min($i)]]
  load $tile_max_n_reg($i) [mux2 $tile_start $tile_max_n($i) [q $frame_max_n($i)]]
}

# READ MULTIPLEXER
# The old value of each changed bit is zero whenever the new term is set, so an OR suffices.
for {set i 0} {$i < 10} {incr i} {
  set register [register "u_regs.reg_read_data\[$i\]\$_DFFE_PP_"]
  set old [[$register findITerm D] getNet]
  if {$i == 0} {
    set old [or2 $old $read_id]
  }
  redirect_d $register [a21o $read_limits $min($i) $old]
  set register [register "u_regs.reg_read_data\[[expr {$i + 16}]\]\$_DFFE_PP_"]
  set old [[$register findITerm D] getNet]
  redirect_d $register [or2 $old [and_not $read_limits $max_n($i)]]
}

# LIMIT IN THE WRITER
# Behind top_high, ahead of top_low and the next buffer entry; only in sweep 2.
set sweep0 [register_net "u_tile_writer.sweep\[0\]"]
set sweep1 [register_net "u_tile_writer.sweep\[1\]"]
set limit_on [and_not $sweep1 $sweep0]
set min_bits {}
set min_n_bits {}
set max_n_bits {}
for {set i 0} {$i < 10} {incr i} {
  lappend min_bits $tile_min($i)
  lappend min_n_bits [inv $tile_min($i)]
  lappend max_n_bits $tile_max_n($i)
  set max_bit($i) [inv $tile_max_n($i)]
}
set crossed [carry $min_bits $max_n_bits 0]

for {set k 0} {$k < 4} {incr k} {
  set sample {}
  for {set i 0} {$i < 16} {incr i} {
    lappend sample [register_net "u_tile_writer.top_high\[[expr {16 * $k + $i}]\]"]
  }
  set depth [lrange $sample 6 15]

  # every register that takes a sample bit as data: top_low and the next buffer entry
  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $k + $i}]
    set loads($bit) {}
    foreach pin [[lindex $sample $i] getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D"} {
        lappend loads($bit) [$pin getInst]
      }
    }
    if {[llength $loads($bit)] != 2} {
      error "top_high bit $bit loads [llength $loads($bit)] registers, not 2"
    }
  }
  set above [and2 $limit_on [or2 [carry $depth $max_n_bits 0] $crossed]]
  set below [and_not $limit_on [carry $depth $min_n_bits 1]]
  set not_below [inv $below]

  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $k + $i}]
    if {$i < 6} {
      set limited [a21o [lindex $sample $i] $not_below $above]
    } else {
      set limited [mux2 $above [mux2 $below [lindex $sample $i] $tile_min([expr {$i - 6}])] $max_bit([expr {$i - 6}])]
    }
    foreach register $loads($bit) {
      redirect_d $register $limited
    }
  }
}

puts "eco: [llength $added] cells added, [llength $new_registers] of them flip-flops"

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to, repeated so that
# chains of new cells settle between their ends. The start cells are locked while the new
# ones are legalized, so that only new cells move.
proc settle {movable rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      lassign {0 0 0} sum_x sum_y count
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[info exists ::place($neighbour)]} {
            if {$::place($neighbour) eq ""} {
              continue
            }
            lassign $::place($neighbour) x y
          } else {
            lassign [centre $neighbour] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        set ::place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

foreach inst $added {
  set place($inst) {}
}
settle $added 8

# CLOCK, SCAN ENABLE AND RESET
# The new registers join the register block's gated clock at its nearest leaves that drive
# fewer than eight registers, so no clock cell is added. Scan enable and reset come from the
# nearest nets of the same kind with room.
proc sinks {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest {candidates inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[sinks $net] >= 8} {
      continue
    }
    lassign [centre [[$net getFirstOutput] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net with room for [$inst getName]"
  }
  lappend ::touched $best
  return $best
}

set sample_register [register "u_regs.lambda\[0\]\$_DFFE_PN0P_"]
set clock_net [[$sample_register findITerm CLK] getNet]
while {![string match *slgcp* [[[[$clock_net getFirstOutput] getInst] getMaster] getName]]} {
  set clock_net [[[[$clock_net getFirstOutput] getInst] findITerm A] getNet]
}
puts "eco: register clock gate [[[$clock_net getFirstOutput] getInst] getName]"
set clock_leaves {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set is_leaf 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
      lappend queue [[[$pin getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
    } else {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend clock_leaves $net
  }
}

set enable_nets {}
set reset_nets {}
foreach inst $start_insts {
  if {![string match {u_regs.*} [$inst getName]] && ![string match {u_tile_writer.*} [$inst getName]]} {
    continue
  }
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend enable_nets [[$inst findITerm SCE] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {![string match sg13g2_tie* [[[[$reset getFirstOutput] getInst] getMaster] getName]]} {
    lappend reset_nets $reset
  }
}
set enable_nets [by_name $enable_nets]
set reset_nets [by_name $reset_nets]

# Each new register takes a leaf of its own, the one whose registers lie nearest to it, and
# is put among them. A leaf's added wire then stays short, which keeps the arrival of its
# existing registers as it was. The logic between settles again around the moved registers.
foreach net $clock_leaves {
  lassign {0 0 0} sum_x sum_y count
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set leaf_place($net) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set logic {}
foreach inst $added {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend logic $inst
  }
}
foreach inst $new_registers {
  lassign $place($inst) x y
  set best ""
  foreach net $clock_leaves {
    if {[sinks $net] >= 8 || [info exists leaf_taken($net)]} {
      continue
    }
    lassign $leaf_place($net) leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf with room for [$inst getName]"
  }
  set leaf_taken($best) 1
  lappend touched $best
  set place($inst) $leaf_place($best)
  [$inst findITerm CLK] connect $best
}
settle $logic 8
foreach inst $added {
  lassign $place($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst $new_registers {
  [$inst findITerm SCE] connect [nearest $enable_nets $inst]
  [$inst findITerm RESET_B] connect [nearest $reset_nets $inst]
}

# SCAN CHAIN
# The new registers go into the core-clock chain link nearest to them, between two register
# block flip-flops, in an order that walks between neighbours.
lassign {0 0} sum_x sum_y
foreach inst $new_registers {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $new_registers]}]
set middle_y [expr {$sum_y / [llength $new_registers]}]
set link ""
foreach inst $start_insts {
  if {![string match {u_regs.*} [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set previous [[$scan_in getNet] getFirstOutput]
  if {$previous eq "NULL" || ![string match {u_regs.*} [[$previous getInst] getName]] || [[$previous getMTerm] getName] ne "Q"} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$link eq "" || $distance < $link_distance} {
    set link $inst
    set link_distance $distance
  }
}
set scan_in [$link findITerm SCD]
set from [$scan_in getNet]
lappend touched $from
set order {}
set remaining $new_registers
lassign [centre [[$from getFirstOutput] getInst]] x y
while {[llength $remaining]} {
  set best -1
  set index 0
  foreach inst $remaining {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  lappend order $inst
  lassign [centre $inst] x y
}
foreach inst $order {
  [$inst findITerm SCD] connect $from
  set from [q $inst]
}
$scan_in disconnect
$scan_in connect $from
puts "eco: [llength $order] registers joined the chain ahead of [$link getName]"

# Chain length, counted back to its scan input and on to its scan output through the
# buffers that hold repair put on the scan path, and the inverter behind each register that
# holds its complement
proc chain_input {inst} {
  foreach pin {SCD D A} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return ""
}

set length 0
set inst $link
while {$inst ne ""} {
  if {[$inst findITerm A] eq "NULL"} {
    incr length
  }
  set term [chain_input $inst]
  set driver [expr {$term eq "" ? "NULL" : [[$term getNet] getFirstOutput]}]
  set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}
set queue [list [q $link]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set sink [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      incr length
      lappend queue [q $sink]
    } elseif {[[$pin getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$sink getMaster] getName]]} {
      lappend queue [q_or_output $sink]
    }
  }
}
puts "eco: the chain now holds $length registers"
if {$length > 1000} {
  error "the chain is over 1,000 flip-flops"
}

# FAN-OUT
# The kit's cells drive at most eight inputs. Where the change loads a net beyond that, its
# new loads are split by place into groups of eight, each behind a buffer of its own.
proc new_loads {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ([lsearch -exact $::added [$pin getInst]] >= 0 || [lsearch -exact $::redirected $pin] >= 0)} {
      lappend pins $pin
    }
  }
  return $pins
}

set buffers 0
set checked_nets [by_name [concat $touched [lmap inst $added {q_or_output $inst}]]]
foreach net $checked_nets {
  if {[sinks $net] <= 8} {
    continue
  }
  set pins [lsort -command by_x [new_loads $net]]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set group [lrange $pins $first [expr {$first + 7}]]
    set buffered [cell sg13g2_buf_2 [list A $net] X]
    set buffer [[$buffered getFirstOutput] getInst]
    lassign {0 0} sum_x sum_y
    foreach pin $group {
      $pin disconnect
      $pin connect $buffered
      lassign [centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  if {[sinks $net] > 8} {
    error "[$net getName] still drives [sinks $net] inputs"
  }
}
puts "eco: $buffers buffers split the loads of wide nets"

# LEGALIZATION
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Every net whose pins changed, moved or were resized loses its wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[info exists start_pins($net)] && $start_pins($net) eq [pin_key $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets lost their wires"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/eco_1_edit.odb
