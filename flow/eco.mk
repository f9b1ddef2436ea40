# RELEASE 1.4: DEPTH LIMITS AS AN ECO ON THE ROUTED TOP
# The release 1.3 tree stays as it is. The change to its RTL, model, testbench and
# specification is a patch, applied here to a copy; the copy is synthesized for the
# equivalence check, and eco/depth_limits.tcl makes the change on the routed top.
ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCH = $(PROJECT_ROOT)/eco/depth_limits.patch
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_RESULTS = $(dg_top_BUILD)/results/ihp-sg13g2/dg_top/eco
ECO_ORFS = $(dg_top_ORFS) FLOW_VARIANT=eco
TREE_FILES = $(shell cd $(PROJECT_ROOT) && find rtl tb model tests doc scripts flow designs constraints design.json -type f \
  -not -name '*.pyc' -not -path '*/.pytest_cache/*' | sort)

.PHONY: eco-tree eco-synth eco-edit eco-route eco-final eco-views eco-timing eco-signoff eco-own-checks eco-flat-timing eco-netchecks eco-rtl-checks eco-clean

# The copy holds the committed files that the patch and its tests need, the limits case that
# the changed model writes, and a design description whose paths lead into it, for the
# sign-off command.
eco-tree:
	$(STAGE) $(ECO_STAMPS)/tree --inputs $(ECO_PATCH) $(addprefix $(PROJECT_ROOT)/,$(TREE_FILES)) \
	  --outputs $(ECO_BUILD)/design.json -- \
	  "rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && \
	   cd $(PROJECT_ROOT) && tar cf - $(TREE_FILES) | tar xf - -C $(ECO_TREE) && \
	   patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH) && \
	   cd $(ECO_TREE) && $(PYTHON) model/make_cases.py --out tests/cases --case limits > /dev/null && \
	   python3 $(FLOW_DIR)/eco_design.py $(ECO_TREE)/design.json build/eco/tree > $(ECO_BUILD)/design.json"

# The changed copy is synthesized with the top's own settings.
eco-synth: eco-tree diffuse-views
	$(STAGE) $(ECO_STAMPS)/synth --env NUM_CORES --after $(ECO_STAMPS)/tree \
	  --inputs $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/synth.mk $(PROJECT_ROOT)/tools/tools.mk \
	    $(dg_top_CONFIG) $(FLOW_SCRIPTS) $(PARTITION_VIEWS) $(wildcard $(PROJECT_ROOT)/constraints/dg_top.*.sdc) \
	  --outputs $(ECO_BUILD)/dg_top/synth/dg_top.v -- \
	  "$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/synth.mk DESIGN_CONFIG=$(dg_top_CONFIG) \
	     LEVEL_BUILD=$(ECO_BUILD)/dg_top SYNTH_NETLIST_FILES=$(ECO_BUILD)/dg_top/synth/dg_top.v \
	     VERILOG_FILES=\"\$$(python3 $(ECO_TREE)/flow/rtl_files.py dg_top --boxes dg_diffuse)\" netlist"

# The changed copy's model tests, and its vectors: the existing cases must come out of the
# changed model byte for byte.
.PHONY: eco-check
eco-check: eco-tree
	cd $(ECO_TREE) && $(PYTHON) -m pytest -q model
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_TREE) && $(PYTHON) model/make_cases.py --out $(ECO_BUILD)/cases
	for case in $$(ls $(ECO_BUILD)/cases); do diff -r -q $(ECO_BUILD)/cases/$$case $(ECO_TREE)/tests/cases/$$case || exit 1; done
	for case in $$(ls $(PROJECT_ROOT)/tests/cases); do diff -r -q $(PROJECT_ROOT)/tests/cases/$$case $(ECO_TREE)/tests/cases/$$case || exit 1; done

# Each step saves its database, as the flow's stages do.
eco-edit: top-final
	$(STAGE) $(ECO_STAMPS)/edit --env NUM_CORES --after $(dg_top_STAMPS)/final \
	  --inputs $(PROJECT_ROOT)/eco/depth_limits.tcl $(dg_top_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $(ECO_RESULTS)/eco_1_edit.odb -- \
	  "mkdir -p $(ECO_RESULTS) && $(ECO_ORFS) run NUM_CORES=8 RUN_SCRIPT=$(PROJECT_ROOT)/eco/depth_limits.tcl RUN_LOG_NAME_STEM=eco_1_edit > /dev/null"

eco-route: eco-edit
	$(STAGE) $(ECO_STAMPS)/route --env NUM_CORES --after $(ECO_STAMPS)/edit \
	  --inputs $(PROJECT_ROOT)/eco/route.tcl $(dg_top_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc -- \
	  "$(ECO_ORFS) run NUM_CORES=8 RUN_SCRIPT=$(PROJECT_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=eco_2_route > /dev/null"

# The flow's final report, DEF and merged GDS, from the ECO's filled database
eco-final: eco-route
	$(STAGE) $(ECO_STAMPS)/final --env NUM_CORES --after $(ECO_STAMPS)/route \
	  --inputs $(FLOW_DIR)/image.tcl $(PROJECT_ROOT)/eco/image.tcl $(dg_top_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $(ECO_BUILD)/dg_top/final.def $(ECO_BUILD)/dg_top/final.gds -- \
	  "$(ECO_ORFS) do-6_report NUM_CORES=8 > $(ECO_BUILD)/final_report.log && $(ECO_ORFS) do-gds > $(ECO_BUILD)/gds.log && \
	   $(VIEWER_ENV) $(ECO_ORFS) run OPENROAD_EXE=\"$(VIEWER_EXE)\" RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	     RUN_LOG_NAME_STEM=image_6_final EXPORT_STEM=6_final > /dev/null && \
	   $(VIEWER_ENV) $(ECO_ORFS) run OPENROAD_EXE=\"$(VIEWER_EXE)\" RUN_SCRIPT=$(PROJECT_ROOT)/eco/image.tcl \
	     RUN_LOG_NAME_STEM=image_eco_cells > /dev/null && \
	   mkdir -p $(ECO_BUILD)/dg_top && cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/dg_top/final.def && \
	   cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/dg_top/final.gds"

# The changed top's views for the hand-off, each corner on sign-off's extraction of it and
# in a session of its own, into a folder apart from release 1.3's views
eco-views: eco-final
	$(STAGE) $(ECO_STAMPS)/views --after $(ECO_STAMPS)/final \
	  --inputs $(FLOW_DIR)/views.tcl $(PROJECT_ROOT)/constraints/dg_top.views.sdc $(PROJECT_ROOT)/constraints/dg_top.common.sdc \
	    $(PROJECT_ROOT)/signoff/dg_top_eco.toml $(PROJECT_ROOT)/signoff/dg_top.limits.toml \
	  --outputs $(ECO_BUILD)/dg_top/views/dg_top.lef $(ECO_BUILD)/dg_top/views/dg_top.v \
	    $(foreach corner,slow fast typ,$(ECO_BUILD)/dg_top/views/dg_top_$(corner).lib) -- \
	  "cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dg_top_eco.toml --only parasitics -j 4 --out $(ECO_BUILD)/extraction > /dev/null && \
	   $(foreach corner,slow fast typ,$(ECO_ORFS) run CORNERS=$(corner) VIEWS_SOURCE=6_final RUN_SCRIPT=$(FLOW_DIR)/views.tcl \
	     WORK_HOME=$(ECO_BUILD)/dg_top RESULTS_DIR=$(ECO_RESULTS) \
	     VIEWS_SPEF=$(ECO_BUILD)/extraction/parasitics/$(EXTRACTION_$(corner)).spef \
	     RUN_LOG_NAME_STEM=views_$(corner) PROJECT_ROOT=$(PROJECT_ROOT) > /dev/null &&) true"

# The changed top's slack on sign-off's extraction of each corner
eco-timing: eco-views
	$(STAGE) $(ECO_STAMPS)/timing --after $(ECO_STAMPS)/views --inputs $(PROJECT_ROOT)/eco/timing.tcl \
	  --outputs $(ECO_BUILD)/timing.txt -- \
	  "$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/timing.tcl RUN_LOG_NAME_STEM=eco_3_timing \
	     ECO_EXTRACTION=$(ECO_BUILD)/extraction/parasitics ECO_TIMING_REPORT=$(ECO_BUILD)/timing.txt > /dev/null && \
	   cat $(ECO_BUILD)/timing.txt"

# A whole sign-off run of the changed top, after the base top's own
eco-signoff: eco-timing eco-synth top-signoff
	$(STAGE) $(ECO_STAMPS)/signoff --after $(ECO_STAMPS)/tree $(ECO_STAMPS)/final $(ECO_STAMPS)/synth \
	  --inputs $(wildcard $(PROJECT_ROOT)/signoff/*) $(ECO_BUILD)/design.json -- \
	  "cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/dg_top_eco.toml -j 6 --out build/signoff/dg_top_eco"

# THE PROJECT'S OWN CHECKS ON THE CHANGED TOP
# Flat timing, scan flush, pass-through stages, clock report and the strict antenna run read
# the changed layout; the four-state reset, frame throughput and link monitor run on the
# changed copy's RTL, from inside the copy.
eco-own-checks: eco-flat-timing eco-netchecks eco-rtl-checks

eco-flat-timing: eco-signoff
	python3 $(PROJECT_ROOT)/scripts/flat_timing.py --tool "$(OPENROAD_EXE)" --signoff $(PROJECT_ROOT)/build/signoff \
	  --top-run dg_top_eco --top-layout build/eco/dg_top/final.def --build $(ECO_BUILD)/flat

eco-netchecks: eco-final
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile scan-shift passthrough clock-report antenna-strict \
	  TOP_RESULTS=$(ECO_RESULTS) TOP_GDS=$(ECO_BUILD)/dg_top/final.gds NETCHECKS_BUILD=$(ECO_BUILD)/netchecks

eco-rtl-checks: eco-tree
	cd $(ECO_TREE) && python3 scripts/xcheck.py --build $(ECO_BUILD)/xcheck/core_first
	cd $(ECO_TREE) && python3 scripts/xcheck.py --fabric-first --build $(ECO_BUILD)/xcheck/fabric_first
	cd $(ECO_TREE) && python3 scripts/frame_cycles.py --frames 2 --build $(ECO_BUILD)/frame_cycles
	cd $(ECO_TREE) && python3 scripts/link_monitor_probe.py --build $(ECO_BUILD)/link_monitor --all-runs \
	  --test "+test=workload" --test "+test=reset_min +verilator+rand+reset+2"

eco-clean:
	rm -rf $(ECO_BUILD) $(ECO_RESULTS)
