# NETLIST AND CLOCK CHECKS
# These read the layouts already in build/ and build nothing upstream, so a missing input fails.
# TOP_STAGE=3_place checks the placed top, whose netlist is written here from its database.
PYTHON ?= python3
NETCHECKS_BUILD ?= $(PROJECT_ROOT)/build/netchecks
DIFFUSE_FINAL = $(PROJECT_ROOT)/build/dg_diffuse/results/ihp-sg13g2/dg_diffuse/base/6_final
TOP_RESULTS ?= $(PROJECT_ROOT)/build/dg_top/results/ihp-sg13g2/dg_top/base
TOP_STAGE ?= 6_final
TOP_GDS ?= $(PROJECT_ROOT)/build/dg_top/final.gds
TOP_NETLIST = $(if $(filter 6_final,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.v,$(NETCHECKS_BUILD)/dg_top_$(TOP_STAGE).v)

.PHONY: scan-shift passthrough clock-report antenna-strict

$(NETCHECKS_BUILD)/dg_top_%.v: $(TOP_RESULTS)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/dg_top_$*.tcl
	$(OPENROAD_EXE) -exit $(@D)/dg_top_$*.tcl > $(@D)/dg_top_$*.log

# Chains 0 to 11 of the top run through the partitions, so their netlist is linked in.
scan-shift: $(filter $(NETCHECKS_BUILD)/%,$(TOP_NETLIST))
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py $(DIFFUSE_FINAL).v --top dg_diffuse \
	  --build $(NETCHECKS_BUILD)/scan_dg_diffuse
	$(PYTHON) $(PROJECT_ROOT)/scripts/scan_shift.py $(TOP_NETLIST) $(DIFFUSE_FINAL).v --top dg_top \
	  --build $(NETCHECKS_BUILD)/scan_dg_top

passthrough: $(filter $(NETCHECKS_BUILD)/%,$(TOP_NETLIST))
	$(PYTHON) $(PROJECT_ROOT)/scripts/passthrough_check.py $(TOP_NETLIST) $(DIFFUSE_FINAL).v

clock-report:
	$(PYTHON) $(PROJECT_ROOT)/scripts/clock_report.py --tool "$(OPENROAD_EXE)" \
	  --partition $(DIFFUSE_FINAL).odb --top $(TOP_RESULTS)/$(TOP_STAGE).odb \
	  --views $(PROJECT_ROOT)/build/dg_diffuse/views --build $(NETCHECKS_BUILD)/clock_report

# The kit's antenna deck made strict, on the top's GDS with the partitions merged, so that the
# nets across their edges are judged whole. One and four threads gave the same markers on the
# test cases and on the routed top.
antenna-strict:
	$(PYTHON) $(PROJECT_ROOT)/scripts/antenna_strict.py $(TOP_GDS) --topcell dg_top \
	  --require-cell dg_diffuse --threads 4 --build $(NETCHECKS_BUILD)/antenna_strict
