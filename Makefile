PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := $(PROJECT_ROOT)/build

include $(PROJECT_ROOT)/flow/flow.mk

.PHONY: all ci ci-flow model cases check-cases units function early signoff clean

all: diffuse-place top-place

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
	$(SIGNOFF) run signoff/dg_diffuse.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/dg_diffuse.function
	$(SIGNOFF) run signoff/dg_top.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/dg_top.function

# CONSTRAINTS BEFORE ROUTING
early: diffuse-place top-synth
	$(SIGNOFF) run signoff/dg_diffuse.toml --early build/dg_diffuse/placed.def --out $(BUILD)/signoff/dg_diffuse.early
	$(SIGNOFF) run signoff/dg_top.toml --early build/dg_top/synth/dg_top.v --out $(BUILD)/signoff/dg_top.early

# LAYOUT IN CI
# The partition through placement, its floorplan and layout checks and its equivalence proof,
# and the early checks of both levels.
ci-flow: diffuse-check diffuse-equivalence early

ci: model check-cases units function ci-flow

clean:
	rm -rf $(BUILD)/*
