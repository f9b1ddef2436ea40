# CONSTRAINTS
# The flow's own constraints are read afresh, so that a name which matches nothing stops the check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)

# SUPPLY PINS
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 920 "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]."
}

# SUPPLY GRID
check_power_grid -net VDD
check_power_grid -net VSS

# PLACEMENT
check_placement -verbose
