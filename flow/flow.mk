FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4
STAGE = python3 $(FLOW_DIR)/stage.py
SIGNOFF ?= signoff
FLOW_SCRIPTS = $(FLOW_DIR)/common.mk $(FLOW_DIR)/libraries.mk $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/route_layers.tcl
TOOL_SETTINGS = $(PROJECT_ROOT)/tools/tools.mk

# DEF, picture and, after placement, timing of one stage: $(1) design, $(2) stage
EXPORT = $($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/export.tcl RUN_LOG_NAME_STEM=export_$(2) EXPORT_STEM=$(2) \
	  PROJECT_ROOT=$(PROJECT_ROOT) > /dev/null && \
	$(VIEWER_ENV) $($(1)_ORFS) run OPENROAD_EXE="$(VIEWER_EXE)" RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	  RUN_LOG_NAME_STEM=image_$(2) EXPORT_STEM=$(2) > /dev/null

SIGNOFF_BARS ?= --release

# Margins of the closure stage on sign-off's extraction, in ns
CLOSURE_SETUP_MARGIN = 0.05
CLOSURE_HOLD_MARGIN = 0.02

# Each grade's sign-off configuration, after the level's name
GRADE_NAME_115 =
GRADE_NAME_125 = _125

# Sign-off's extraction of each corner
EXTRACTION_slow = slow_1p08V_125C
EXTRACTION_fast = fast_1p32V_m40C
EXTRACTION_typ = typ_1p20V_25C

# The flow's own steps run one at a time even under make -j, since a stage names several of
# them in order (do-5_2_route then do-5_3_fillcell) and make -j ran them side by side.
# One set of targets for each level: LEVEL-synth, -floorplan, -place, -cts, -grt, -route, -closure, -final,
# -views, -signoff, -check and -clean.
# $(1) short name, $(2) design, $(3) further inputs of synthesis and floorplan, $(4) hardened blocks
define LEVEL_RULES
$(2)_BUILD = $(PROJECT_ROOT)/build/$(2)
$(2)_CONFIG = $(FLOW_DIR)/$(2)/config.mk
$(2)_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$$($(2)_CONFIG)
$(2)_RESULTS = $$($(2)_BUILD)/results/ihp-sg13g2/$(2)/base
$(2)_STAMPS = $$($(2)_BUILD)/stamps
$(2)_PLACE_CORES ?= $(NUM_CORES)
$(2)_ROUTE_CORES ?= $(NUM_CORES)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-closure $(1)-final $(1)-views $(1)-signoff \
  $(1)-signoff-115 $(1)-signoff-125 $(1)-check $(1)-clean
$(1)-synth:
	$(STAGE) $$($(2)_STAMPS)/synth --env NUM_CORES \
	  --inputs $$(shell python3 $(FLOW_DIR)/rtl_files.py $(2) $(4)) $$(wildcard $(PROJECT_ROOT)/constraints/$(2).*.sdc) \
	    $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/synth.mk $(PROJECT_ROOT)/tools/tools.mk $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(3) \
	  --outputs $$($(2)_RESULTS)/1_synth.odb -- \
	  "$(MAKE) --no-print-directory -j 1 -f $(PROJECT_ROOT)/tools/synth.mk DESIGN_CONFIG=$$($(2)_CONFIG) netlist && \
	   $$($(2)_ORFS) do-yosys do-1_synth"

$(1)-floorplan: $(1)-synth
	python3 $(FLOW_DIR)/floorplan.py $(2) > $$($(2)_BUILD)/floorplan.txt
	$(STAGE) $$($(2)_STAMPS)/floorplan --env NUM_CORES \
	  --inputs $$($(2)_BUILD)/synth/$(2).v $$(addprefix $$($(2)_BUILD)/floorplan/,macros.tcl pins.tcl floorplan.mk) \
	    $$(wildcard $(PROJECT_ROOT)/constraints/$(2).*.sdc) $$(wildcard $(FLOW_DIR)/$(2)/*.tcl) $(FLOW_DIR)/scan_swap.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(3) \
	  --outputs $$($(2)_RESULTS)/2_floorplan.odb $$($(2)_RESULTS)/2_floorplan.def -- \
	  "$$($(2)_ORFS) do-floorplan && $$(call EXPORT,$(2),2_floorplan)"

$(1)-place: $(1)-floorplan
	$(STAGE) $$($(2)_STAMPS)/place --env NUM_CORES --after $$($(2)_STAMPS)/floorplan \
	  --inputs $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/link_registers.tcl $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/report_place.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) \
	  --outputs $$($(2)_RESULTS)/3_place.odb $$($(2)_RESULTS)/3_place.def -- \
	  "$$($(2)_ORFS) do-place NUM_CORES=$$($(2)_PLACE_CORES) && $$(call EXPORT,$(2),3_place) && \
	   cp $$($(2)_RESULTS)/3_place.def $$($(2)_BUILD)/placed.def"

$(1)-cts: $(1)-place
	$(STAGE) $$($(2)_STAMPS)/cts --env NUM_CORES --after $$($(2)_STAMPS)/place \
	  --inputs $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/export.tcl $(FLOW_DIR)/report_clock.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $$($(2)_RESULTS)/4_cts.odb $$($(2)_RESULTS)/4_cts.def -- \
	  "$$($(2)_ORFS) do-cts NUM_CORES=$$($(2)_ROUTE_CORES) && $$(call EXPORT,$(2),4_cts)"

# Global routing stands alone, so that overflow and congestion are judged before detailed routing.
$(1)-grt: $(1)-cts
	$(STAGE) $$($(2)_STAMPS)/grt --env NUM_CORES --after $$($(2)_STAMPS)/cts \
	  --inputs $(FLOW_DIR)/partition_antennas.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $$($(2)_RESULTS)/5_1_grt.odb -- \
	  "$$($(2)_ORFS) do-grt NUM_CORES=$$($(2)_ROUTE_CORES)"

$(1)-route: $(1)-grt
	$(STAGE) $$($(2)_STAMPS)/route --env NUM_CORES --after $$($(2)_STAMPS)/grt \
	  --inputs $(FLOW_DIR)/decap.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $$($(2)_RESULTS)/5_route.odb $$($(2)_RESULTS)/5_route.sdc -- \
	  "$$($(2)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$$($(2)_ROUTE_CORES)"

# Timing judged on sign-off's extraction of the routed layout at each corner, and repaired there
# if it misses the margins. The routed database stays in 5_3_fillcell.odb, so the stage always
# starts from it, and its result is the flow's 5_route.odb.
$(1)-closure: $(1)-route
	$(STAGE) $$($(2)_STAMPS)/closure --env NUM_CORES --after $$($(2)_STAMPS)/route \
	  --inputs $(FLOW_DIR)/closure.tcl $(FLOW_DIR)/routed_def.tcl $(PROJECT_ROOT)/signoff/$(2).toml \
	    $(PROJECT_ROOT)/signoff/$(2).common.toml $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $$($(2)_RESULTS)/5_route.odb $$($(2)_BUILD)/closure/timing.txt -- \
	  "rm -rf $$($(2)_BUILD)/closure && mkdir -p $$($(2)_BUILD)/closure && \
	   $$($(2)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/routed_def.tcl RUN_LOG_NAME_STEM=5_4_routed_def \
	     ROUTED_DEF=$$($(2)_BUILD)/closure/routed.def > /dev/null && \
	   cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(2).toml --only parasitics -D layout=closure/routed -j 4 \
	     --out $$($(2)_BUILD)/closure/extraction > /dev/null && \
	   $$($(2)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/closure.tcl RUN_LOG_NAME_STEM=5_4_closure NUM_CORES=$$($(2)_ROUTE_CORES) \
	     CLOSURE_EXTRACTION=$$($(2)_BUILD)/closure/extraction/parasitics CLOSURE_REPORT=$$($(2)_BUILD)/closure/timing.txt \
	     CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN) > /dev/null && \
	   cat $$($(2)_BUILD)/closure/timing.txt"

$(1)-final: $(1)-closure
	$(STAGE) $$($(2)_STAMPS)/final --env NUM_CORES --after $$($(2)_STAMPS)/closure \
	  --inputs $(FLOW_DIR)/report_final.tcl $(FLOW_DIR)/report_clock.tcl $(FLOW_DIR)/image.tcl $$($(2)_CONFIG) $(FLOW_SCRIPTS) $(TOOL_SETTINGS) \
	  --outputs $$($(2)_BUILD)/final.def $$($(2)_BUILD)/final.gds -- \
	  "$$($(2)_ORFS) do-finish NUM_CORES=$$($(2)_ROUTE_CORES) && $$($(2)_ORFS) do-gds && \
	   $$($(2)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_final.tcl RUN_LOG_NAME_STEM=report_final PROJECT_ROOT=$(PROJECT_ROOT) > /dev/null && \
	   $(VIEWER_ENV) $$($(2)_ORFS) run OPENROAD_EXE=\"$(VIEWER_EXE)\" RUN_SCRIPT=$(FLOW_DIR)/image.tcl \
	     RUN_LOG_NAME_STEM=image_6_final EXPORT_STEM=6_final > /dev/null && \
	   cp $$($(2)_RESULTS)/6_final.def $$($(2)_BUILD)/final.def && \
	   cp $$($(2)_RESULTS)/6_final.gds $$($(2)_BUILD)/final.gds"

# Each corner's view is characterized on that corner's sign-off extraction (maximum RC at slow,
# minimum at fast), which the sign-off command writes from the final DEF in half a minute. The
# flow's own extraction has about a tenth less capacitance, and a slow view written from it was
# 0.23 ns fast on a long scan output.
$(1)-views: $(1)-final
	$(STAGE) $$($(2)_STAMPS)/views --after $$($(2)_STAMPS)/final \
	  --inputs $(FLOW_DIR)/views.tcl $(PROJECT_ROOT)/constraints/$(2).views.sdc $(PROJECT_ROOT)/constraints/$(2).common.sdc \
	    $(PROJECT_ROOT)/signoff/$(2).toml $(PROJECT_ROOT)/signoff/$(2).common.toml $(PROJECT_ROOT)/signoff/$(2).limits.toml \
	  --outputs $$($(2)_BUILD)/views/$(2).lef $$($(2)_BUILD)/views/$(2).v $$(foreach corner,slow fast typ,$$($(2)_BUILD)/views/$(2)_$$(corner).lib) -- \
	  "cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(2).toml --only parasitics -j 4 --out $$($(2)_BUILD)/extraction > /dev/null && \
	   $$(foreach corner,slow fast typ,$$($(2)_ORFS) run CORNERS=$$(corner) VIEWS_SOURCE=6_final RUN_SCRIPT=$(FLOW_DIR)/views.tcl \
	     VIEWS_SPEF=$$($(2)_BUILD)/extraction/parasitics/$$(EXTRACTION_$$(corner)).spef \
	     RUN_LOG_NAME_STEM=views_$$(corner) PROJECT_ROOT=$(PROJECT_ROOT) > /dev/null &&) true"

# A whole sign-off run of the level's layout at each grade, with the release bars, under which
# an open item fails. The 115 MHz grade keeps the level's name and the 125 MHz grade adds _125.
# make -j 2 runs them side by side.
$(1)-signoff: $(1)-signoff-115 $(1)-signoff-125

$(1)-signoff-115 $(1)-signoff-125: $(1)-signoff-%: $(1)-views
	$(STAGE) $$($(2)_STAMPS)/signoff_$$* --after $$($(2)_STAMPS)/views \
	  --inputs $$(wildcard $(PROJECT_ROOT)/signoff/* $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/constraints/$(2).*.sdc) \
	    $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/$(2).json -- \
	  "cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(2)$$(GRADE_NAME_$$*).toml $(SIGNOFF_BARS) -j $$($(2)_SIGNOFF_JOBS) --out build/signoff/$(2)$$(GRADE_NAME_$$*)"

$(1)-check: $(1)-place
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $(2)
	$$($(2)_ORFS) run OPENROAD_EXE="$(CHECK_EXE)" RUN_SCRIPT=$(FLOW_DIR)/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  > $$($(2)_BUILD)/check_layout.txt 2>&1 || (tail -20 $$($(2)_BUILD)/check_layout.txt; exit 1)

$(1)-clean:
	rm -rf $$($(2)_BUILD)
endef

# The top's layout steps run on 8 threads, and its sign-off runs on 6. The partition's sign-off
# runs take 3 each, so that both grades run beside the top's layout steps.
dg_top_PLACE_CORES = 8
dg_top_ROUTE_CORES = 8
dg_top_SIGNOFF_JOBS = 6
dg_diffuse_SIGNOFF_JOBS = 3
PARTITION_VIEWS = $(addprefix $(PROJECT_ROOT)/build/dg_diffuse/views/dg_diffuse,.lef _slow.lib _fast.lib)

$(eval $(call LEVEL_RULES,diffuse,dg_diffuse,,))
$(eval $(call LEVEL_RULES,top,dg_top,$(PARTITION_VIEWS),--boxes dg_diffuse))

# The top reads the partition by its views, and merges its GDS. Sign-off's LVS of the top takes
# the partition's GDS as clean only once a sign-off run of the partition has passed on it.
top-synth: diffuse-views
top-signoff-115 top-signoff-125: diffuse-signoff
top-signoff-125: top-signoff-115

# Guide usage across the bus channel, from the top's global route
.PHONY: top-channel
top-channel: top-grt
	$(dg_top_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/channel_usage.tcl RUN_LOG_NAME_STEM=channel_usage > /dev/null
	cat $(dg_top_BUILD)/reports/ihp-sg13g2/dg_top/base/5_1_channel_usage.txt

# EQUIVALENCE
# The partition's placed netlist, with scan held off, against its RTL.
EQUIVALENCE_DIR = $(realpath $(PROJECT_ROOT)/build)/dg_diffuse/equivalence

.PHONY: diffuse-equivalence
diffuse-equivalence: diffuse-place
	$(STAGE) $(dg_diffuse_STAMPS)/equivalence --after $(dg_diffuse_STAMPS)/place \
	  --inputs $(shell python3 $(FLOW_DIR)/rtl_files.py dg_diffuse) $(FLOW_DIR)/netlist.tcl \
	    $(PROJECT_ROOT)/tools/equivalence.mk $(PROJECT_ROOT)/tools/equivalence.yaml $(PROJECT_ROOT)/tools/tools.mk -- \
	  "rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in && \
	   $(dg_diffuse_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/netlist.tcl RUN_LOG_NAME_STEM=netlist NETLIST_SOURCE=3_place \
	     FUNCTIONAL_NETLIST=$(EQUIVALENCE_DIR)/in/placed.v > /dev/null && \
	   $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/equivalence.mk DESIGN_CONFIG=$(dg_diffuse_CONFIG) \
	     EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) proof"
