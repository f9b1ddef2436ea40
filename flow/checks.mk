# FLAT TIMING
# The routed top with its four routed partition copies linked in, each mode and corner in a
# session of its own. Netlists and each corner's parasitics come from both levels' sign-off runs,
# which must have read the layouts in build/. Nothing is built here: a missing input stops the target.
FLAT_SIGNOFF = $(PROJECT_ROOT)/build/signoff
FLAT_BUILD = $(PROJECT_ROOT)/build/flat
FLAT_INPUTS = $(foreach level,dg_diffuse dg_top,$(PROJECT_ROOT)/build/$(level)/final.def \
	$(addprefix $(FLAT_SIGNOFF)/$(level)/,report.json layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef))

FLAT_INPUTS_125 = $(foreach level,dg_diffuse_125 dg_top_125,\
	$(addprefix $(FLAT_SIGNOFF)/$(level)/,report.json layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef))

.PHONY: flat-timing flat-timing-125
flat-timing: $(FLAT_INPUTS)
	python3 $(PROJECT_ROOT)/scripts/flat_timing.py --tool "$(OPENROAD_EXE)" --signoff $(FLAT_SIGNOFF) \
	  --build $(FLAT_BUILD)

# The 125 MHz grade, from the same layouts' sign-off runs at that grade
flat-timing-125: $(FLAT_INPUTS) $(FLAT_INPUTS_125)
	python3 $(PROJECT_ROOT)/scripts/flat_timing.py --tool "$(OPENROAD_EXE)" --signoff $(FLAT_SIGNOFF) \
	  --grade 125 --top-run dg_top_125 --partition-run dg_diffuse_125 --build $(FLAT_BUILD)_125

$(FLAT_INPUTS) $(FLAT_INPUTS_125):
	@echo "missing $@: run the sign-off of its level first (make diffuse-signoff or top-signoff)" >&2; exit 1

# PIN TABLES
# The committed pin tables must be what the floorplan script writes from today's netlists and
# partition view. The script's own floorplan files go to a folder of their own here, which
# leaves the inputs of the floorplan stages alone.
PIN_TABLES = $(PROJECT_ROOT)/build/pin_tables

.PHONY: check-pin-tables
check-pin-tables: diffuse-synth diffuse-views top-synth
	rm -rf $(PIN_TABLES)
	for level in dg_diffuse dg_top; do \
	  python3 $(FLOW_DIR)/floorplan.py $$level --out $(PIN_TABLES)/$$level --pin-tables $(PIN_TABLES) > /dev/null && \
	  diff -u $(PROJECT_ROOT)/doc/pins_$$level.rst $(PIN_TABLES)/pins_$$level.rst || exit 1; \
	done
