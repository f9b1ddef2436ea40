# DECOUPLING CELLS
# Decap cells go in before detailed routing, where they route clean. Put in as fill after
# routing they break Metal1 spacing (M1.b), so FILL_CELLS holds plain fill cells only.
# Capacitances (pF) are the cells' gate areas at the kit's thin-oxide capacitance.
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $::env(DECAP_TARGET) -cells {sg13g2_decap_8 0.048 sg13g2_decap_4 0.024}
global_connect
