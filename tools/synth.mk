include $(DESIGN_CONFIG)

# gatesyn reads the slow corner alone, cells first and macros last.
export SYNTH_RTL = $(VERILOG_FILES)
export SYNTH_LIBS = $(SLOW_LIB_FILES)
export SYNTH_LEFS = $(ADDITIONAL_LEFS)
export SYNTH_THREADS = $(NUM_CORES)
export SYNTH_NETLIST = $(SYNTH_NETLIST_FILES)
export SYNTH_REPORTS = $(dir $(SYNTH_NETLIST_FILES))
export SYNTH_BLACKBOXES ?=
export SYNTH_RESETS ?= rst_n

# The top's estimate counts wires as the stock flow lays them out, with a late derate and a
# margin for wires across the die on top. With the default estimate the top was 1.1 ns short
# after placement.
LAYOUT_FIGURES_dg_top = wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3 derate 0.05 margin_die 0.1
export SYNTH_LAYOUT_FIGURES = $(LAYOUT_FIGURES_$(DESIGN_NAME))

# Scan flops, lockup latches and delay cells are left to the scan scripts and hold repair.
export SYNTH_DONT_USE = $(KIT_DONT_USE) sg13g2_sdf* sg13g2_dl*

.PHONY: netlist
netlist:
	mkdir -p $(SYNTH_REPORTS)
	$(SYNTH_RUN) > $(SYNTH_REPORTS)/synth.log 2>&1 || (tail -20 $(SYNTH_REPORTS)/synth.log; exit 1)
	grep -E "FLOW-04|Warning|Error" $(SYNTH_REPORTS)/synth.log || true
