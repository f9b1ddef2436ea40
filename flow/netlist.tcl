# PLACED NETLIST
read_db $::env(RESULTS_DIR)/$::env(NETLIST_SOURCE).odb
write_verilog $::env(WORK_HOME)/placed.v

# FUNCTIONAL COPY
# The copy for the equivalence check loses the scan outputs, which the reference drops too,
# because in the RTL they are tied low and in the layout they end the chains.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FUNCTIONAL_NETLIST)
