# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary

# The pattern's last VSS strap stands 57 um from the east core edge, where the link registers
# sit. One more VSS strap, centred 11.2 um inside that edge, brings the rails' ends there within
# 30 um of a strap of each net, as elsewhere.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -nets VSS -offset [expr {$core_width - 11.2}] \
  -pitch 60.0 -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! only as upright Metal4 stripes. Metal5 straps
# 20 um apart cross both the periphery (VDD!) and the array (VDDARRAY!) of each one.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
