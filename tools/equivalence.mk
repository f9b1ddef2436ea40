include $(DESIGN_CONFIG)

comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
EQUIVALENCE_DIR ?= $(error give EQUIVALENCE_DIR)
export EQUIVALENCE_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIB_FILES),'$(lib)')))
export EQUIVALENCE_HINTS = $(realpath $(dir $(SYNTH_NETLIST_FILES)))/stages

# The reference loses the scan outputs, which the RTL ties low and the layout drives from the
# chains. The netlist in $(EQUIVALENCE_DIR)/in/placed.v has lost them already.
.PHONY: proof
proof:
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v \
	  $(VERILOG_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	envsubst < $(PROJECT_ROOT)/tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	mkdir -p $(EQUIVALENCE_DIR)/out
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.txt 2>&1; \
	  status=$$?; grep Verdict eqcheck.txt; exit $$status
