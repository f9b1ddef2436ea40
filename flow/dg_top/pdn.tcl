# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps cross the whole die and are the top's supply pins, since TopMetal2 is the
# chip's power layer. TopMetal1 straps feed the rails in the top's own areas. The offset of 25 um
# puts one strap of each net inside the 37.8 um gap between the partition rows. At 20 um the VSS
# strap lay over the lower partitions, and the grid builder added a VSS strap off the pattern in
# the gap to reach the short TopMetal1 straps there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its supplies as TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells dg_diffuse -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# Each SRAM brings its supplies only as upright Metal4 stripes, so Metal5 straps 20 um apart
# cross them and rise to TopMetal1.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
