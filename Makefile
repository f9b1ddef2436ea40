PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := $(PROJECT_ROOT)/build

.DEFAULT_GOAL := all

include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/netchecks.mk

.PHONY: all ci ci-flow model cases check-cases units function early signoff own-checks xcheck frame-cycles link-monitor power-breakdown sram-accesses handoff clean

all: handoff

# REFERENCE MODEL
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# The committed vectors must be what the model writes today.
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	for case in $$(ls $(BUILD)/cases); do diff -r -q $(BUILD)/cases/$$case tests/cases/$$case || exit 1; done

# RTL AND TESTBENCH
units:
	$(PYTHON) scripts/unit_tests.py --build $(BUILD)/units --jobs 4

# Mutants are drawn at each level: the partition's from its own modules, the top's from all.
function:
	$(SIGNOFF) run signoff/dg_diffuse.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/dg_diffuse.function
	$(SIGNOFF) run signoff/dg_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/dg_top.function

# CONSTRAINTS BEFORE ROUTING
early: diffuse-place top-synth
	$(SIGNOFF) run signoff/dg_diffuse.toml --early build/dg_diffuse/placed.def --out $(BUILD)/signoff/dg_diffuse.early
	$(SIGNOFF) run signoff/dg_top.toml --early build/dg_top/synth/dg_top.v --out $(BUILD)/signoff/dg_top.early

# LAYOUT IN CI
# The partition through placement, its floorplan and layout checks and its equivalence proof,
# and the early checks of both levels.
ci-flow: diffuse-check diffuse-equivalence early

ci: model check-cases units function ci-flow check-pin-tables

# SIGN-OFF
# Both levels to GDS and views, and the sign-off command on each level's one layout at both
# grades; then the project's own checks, flat timing at both grades. The partition's two
# sign-off runs go beside the top's layout steps. The top's two runs go one after the other,
# since two of its DRC runs side by side ran out of memory, and the own checks that do not
# read the second run, or take much memory, go beside it.
signoff:
	$(MAKE) --no-print-directory -j 3 diffuse-signoff top-views
	$(MAKE) --no-print-directory top-signoff-115
	$(MAKE) --no-print-directory -j 4 top-signoff-125 flat-timing scan-shift passthrough clock-report xcheck \
	  frame-cycles link-monitor
	$(MAKE) --no-print-directory -j 2 flat-timing-125 antenna-strict

own-checks: flat-timing flat-timing-125 scan-shift passthrough clock-report xcheck frame-cycles antenna-strict link-monitor

# The four-state reset run, once in each order of release
xcheck:
	$(PYTHON) scripts/xcheck.py --build $(BUILD)/xcheck/core_first
	$(PYTHON) scripts/xcheck.py --fabric-first --build $(BUILD)/xcheck/fabric_first

# The memory fabric's read latency is a time, so at 125 MHz the bench's 20 to 64 cycles at
# 8.7 ns become 22 to 70 cycles.
frame-cycles:
	$(PYTHON) scripts/frame_cycles.py --frames 2 --build $(BUILD)/frame_cycles
	$(PYTHON) scripts/frame_cycles.py --frames 2 --latency 22 70 --build $(BUILD)/frame_cycles_125

# The partition link monitor on the RTL in every testbench run, and on three patched copies of
# the RTL that it must catch. Sign-off's bench may not hold it, since it is bound into the
# partition.
link-monitor:
	$(PYTHON) scripts/link_monitor_probe.py --build $(BUILD)/link_monitor --all-runs \
	  --test "+test=workload" --test "+test=reset_min +verilator+rand+reset+2"

# POWER
# Power of each level by group, unit, held clock edges, gate and clock buffer, from its sign-off run,
# and every SRAM's accesses in the workload run.
power-breakdown:
	mkdir -p $(BUILD)/power
	for level in dg_diffuse dg_top; do \
	  $(PYTHON) scripts/power_breakdown.py --signoff $(BUILD)/signoff/$$level \
	    --netlist $(BUILD)/$$level/results/ihp-sg13g2/$$level/base/6_final.v \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(BUILD)/power/$$level.txt || exit 1; \
	done

sram-accesses:
	$(PYTHON) scripts/sram_accesses.py --build $(BUILD)/sram_accesses

# HAND-OFF
# GDS, LEF, Liberty and SPEF at each corner, netlist, floorplan and constraints of both levels,
# read back by the timer. The SPEF is each level's sign-off extraction, so the sign-off runs
# come first.
HANDOFF = $(BUILD)/handoff
handoff: diffuse-signoff top-signoff
	$(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --tool "$(OPENROAD_EXE)"

clean:
	rm -rf $(BUILD)/*
