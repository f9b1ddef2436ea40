# PORT BUFFERS AT THE PINS
# The buffers that the flow put on the ports are moved next to their pins, so that each port net
# inside the partition is a stub, and the link registers locked for global placement are released
# to the legalizer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![[$inst getMaster] isCore] || ![string match -nocase *buf* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  lappend buffers [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set fill {}
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry y inst
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {![dict exists $fill $row_y]} {
    dict set fill $row_y [$core xMax]
  }
  set x [expr {[dict get $fill $row_y] - [[$inst getMaster] getWidth]}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  dict set fill $row_y $x
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation $x $row_y
}
puts "port_buffers: [llength $buffers] port buffers moved to their pins"

set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port_buffers: $released locked cells released"
