# PARTITION ANTENNA DIODES
# The partition's abstract has no antenna areas, so check_antennas and the router cannot see
# the gates that top wires reach across its edge. A diode goes beside each partition input and
# beside each top gate that a partition drives, and detailed placement then legalizes them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_count 0
set protected [dict create]

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "partition_antenna_$::antenna_count"]
  incr ::antenna_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dg_diffuse"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] getName] eq "dg_diffuse"} {
        continue
      }
      set key "[$gate getName]/[[$load getMTerm] getName]"
      if {[dict exists $protected $key]} {
        continue
      }
      dict set protected $key 1
      lassign [$gate getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
utl::info FLW 940 "$::antenna_count antenna diodes placed at the partition edges."

global_connect
detailed_placement
check_placement
