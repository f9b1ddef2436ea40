# FLAT TIMING
# The routed top with its four routed partition copies linked in, each mode and corner in a
# session of its own.
.PHONY: flat-timing
flat-timing: top-final
	python3 $(PROJECT_ROOT)/scripts/flat_timing.py --tool "$(OPENROAD_EXE)" --build $(PROJECT_ROOT)/build/flat
