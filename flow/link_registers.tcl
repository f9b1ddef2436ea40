# LINK REGISTERS AT THE PINS
# Each tile link is one registered cycle of wire. Its capture and launch registers are put beside
# their pins and locked through global placement, so that no port net crosses the partition. A
# long port net inside a block is modelled by its timing view from an ideal source, and the
# flat design drives it from the top's buffer, so the two disagree by the wire's shielding.
# flow/port_buffers.tcl releases them for legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge [expr {[$core xMax] - [ord::microns_to_dbu $::env(LINK_BUFFER_SPACE)]}]

set registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp $::env(LINK_PORTS) $port]} continue
  set box [$bterm getBBox]
  if {[$box xMax] < [$core xMax]} {
    utl::error FLW 950 "Link registers: pin $port is not on the east edge."
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "D"} continue
    lappend registers [list $y $inst]
    incr found
  }
  if {!$found} {
    utl::error FLW 951 "Link registers: no register on the net of $port."
  }
}

# ROWS FROM THE EAST EDGE
# Registers fill the row at each pin's height westwards from the space left for the port buffers.
set fill {}
foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry y inst
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {![dict exists $fill $row_y]} {
    dict set fill $row_y $edge
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {[dict get $fill $row_y] - $width}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  dict set fill $row_y $x
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
}
puts "link_registers: [llength $registers] registers locked beside their pins"
