# LIBRARIES AND NETLISTS
# One corner is loaded in each session, since with several the generated latencies mix.
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
# With no partition netlist the copies are linked as their timing views, as sign-off reads them.
set flat [expr {$::env(FLAT_PARTITION_NETLIST) ne ""}]
if {$flat} {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "$::env(FLAT_TOP) does not link: a cell is in no Liberty file"
}

# PARASITICS
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_PARTITION)} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {![llength $copies]} {
  error "$::env(FLAT_TOP) holds no $::env(FLAT_PARTITION)"
}
if {$flat} {
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
  }
}
read_spef $::env(FLAT_TOP_SPEF)

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set figures [open $reports/figures.txt w]
foreach copy $copies {
  puts $figures [join [list copy $copy] \t]
}

# ANNOTATION
# Every driver that the timer lists without parasitics is written with the number of loads on
# its net, so that an unused input without a wire can be told from a net that the SPEF missed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel

set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
    puts $figures [join [list ${kind}_count $count] \t]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set loads [expr {$driver eq "" ? "-" : 0}]
  foreach net [get_nets -quiet -of_objects $driver] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $figures [join [list $kind $name $loads] \t]
}

# CONSTRAINTS
# The SDC sources files by paths from the project's root. The clock tree is built, so its port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# WHOLE DESIGN
foreach side {max min} {
  puts $figures [join [list slack $side [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]] \t]
  report_checks -path_delay $side -sort_by_slack -group_path_count 20 -fields {slew cap input_pins} -digits 3 \
    > $reports/$side.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
    > $reports/${side}_failing.rpt
}

# REGISTER CLOCK ARRIVAL
# Each register counts midway between its early and late clock arrival, as the SDC's own mean
# does. Macros, memories, latches and cells that drive a clock are no registers here. The
# SRAMs are not macros to the timer, so they are left out by their memory property.
set clock clk
puts $figures [join [list period $clock [get_property [get_clocks $clock] period]] \t]
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs { get_property $output is_clock }]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  set scope top
  foreach copy $copies {
    if {[string first $copy/ [get_full_name $pin]] == 0} {
      set scope $copy
    }
  }
  dict lappend arrivals $scope [expr {($early + $late) / 2}]
}
dict for {scope times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $figures [join [list latency $scope [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] \t]
}

# PARTITION PINS
# The timer gives a partition pin the timing of the cell pin on its inner side. The outer side is
# read from the top's cells on the net, so that each bound errs to the safe side by at most a
# wire delay: an input's latest arrival inside and its earliest at the top's driver, an output's
# setup requirement at the top's loads less the delay to them, and its hold requirement there.
proc timed {args} {
  foreach value $args {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
      return 0
    }
  }
  return 1
}

proc finite {values pick} {
  set numbers [lmap value $values { expr {[timed $value] ? $value : [continue]} }]
  if {![llength $numbers]} {
    return -
  }
  return [tcl::mathfunc::$pick {*}$numbers]
}

proc edge_delay {from to} {
  set delays {}
  foreach edge [get_timing_edges -from $from -to $to] {
    lappend delays [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
  }
  return [finite $delays max]
}

proc net_pins {pin direction} {
  set found {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {$other ne $pin && [get_property $other direction] eq $direction} {
      lappend found $other
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $port direction] ne $direction} {
      lappend found $port
    }
  }
  return $found
}

# A lockup latch stays open for half a period after its opening edge, which is the only edge
# that the timer's requirement at its data pin counts. The data is needed by the closing edge,
# or earlier where the path on from the latch asks. Buffers and inverters before it are followed.
set period [get_property [get_clocks $clock] period]
set latch_data {}
foreach pin [all_registers -level_sensitive -data_pins] {
  dict set latch_data [get_full_name $pin] 1
}

proc setup_requirement {load} {
  set required [get_property $load required_max]
  if {[get_property $load is_hierarchical] || ![timed $required]} {
    return $required
  }
  set cell [get_cells -of_objects $load]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[dict exists $::latch_data [get_full_name $load]]} {
    set enable [get_pins -of_objects $cell -filter "is_clock == 1"]
    set closing [expr {$required + $::period / 2 - [edge_delay $enable $load]}]
    set onward [finite [get_property $output required_max] min]
    return [expr {$onward eq "-" ? $closing : min($closing, $onward - [edge_delay $load $output])}]
  }
  if {[llength $output] != 1 || [llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} {
    return $required
  }
  return [finite [lmap next [net_pins $output input] { through $load $next }] min]
}

# The requirement at a load, moved back to a pin before it by the delay between them.
proc through {pin load} {
  set requirement [setup_requirement $load]
  set start [get_property $pin arrival_max]
  set arrival [get_property $load arrival_max]
  if {![timed $requirement $start $arrival]} {
    return -
  }
  return [expr {$requirement - ($arrival - $start)}]
}

foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [string range [get_full_name $pin] [string length $copy/] end]
    if {[get_property $pin direction] eq "input"} {
      set inside [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
      set arrival_max [finite [lmap load $inside { get_property $load arrival_max }] max]
      set drivers [net_pins $pin output]
      set arrival_min [finite [lmap driver $drivers { get_property $driver arrival_min }] min]
      puts $figures [join [list pin $copy $name input $arrival_max $arrival_min - -] \t]
    } else {
      set loads [net_pins $pin input]
      set required_max [finite [lmap load $loads { through $pin $load }] min]
      set required_min [finite [lmap load $loads { get_property $load required_min }] max]
      puts $figures [join [list pin $copy $name output - - $required_max $required_min] \t]
    }
  }
}

# BOUNDARY NETS
# Each partition pin is also judged from the top's side of its net, where the flat design and the
# top with the partition's views share every cell and wire: the arrivals at the top's loads of an
# output, and the requirements at the top's driver of an input. The difference between the two
# sessions is then the view's own error.
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [string range [get_full_name $pin] [string length $copy/] end]
    set direction [get_property $pin direction]
    set outside {}
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other is_hierarchical]} continue
      set inner 0
      foreach scope $copies {
        if {[string first $scope/ [get_full_name $other]] == 0} {
          set inner 1
        }
      }
      if {!$inner && [get_property $other direction] eq ($direction eq "input" ? "output" : "input")} {
        lappend outside $other
      }
    }
    foreach other $outside {
      if {$direction eq "input"} {
        set late [finite [list [get_property $other required_max]] min]
        set early [finite [list [get_property $other required_min]] max]
      } else {
        set late [finite [list [get_property $other arrival_max]] max]
        set early [finite [list [get_property $other arrival_min]] min]
      }
      puts $figures [join [list boundary $copy $name $direction [get_full_name $other] $late $early] \t]
    }
  }
}

# WORST SLACK BY LEVEL
# Endpoints inside a copy count to that copy and all others to the top, so that each level's
# worst slack can stand beside its own sign-off.
set worst {}
foreach endpoint [sta::endpoints] {
  set name [get_full_name $endpoint]
  set scope top
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set scope $copy
    }
  }
  foreach side {max min} {
    set slack [get_property $endpoint slack_$side]
    if {[timed $slack] && (![dict exists $worst $scope $side] || $slack < [lindex [dict get $worst $scope $side] 0])} {
      dict set worst $scope $side [list $slack $name]
    }
  }
}
dict for {scope sides} $worst {
  dict for {side found} $sides {
    puts $figures [join [list level_slack $scope $side {*}$found] \t]
  }
}

puts $figures end
close $figures
