# SYNTHESIS
# gatesyn runs tools/synth.tcl with its settings in the environment.
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_SCRIPT_FILE := $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# EQUIVALENCE
EQUIVALENCE_EXE ?= /usr/local/bin/eqcheck

# PLACE AND ROUTE
# laypnr runs every step of the stock flow and the hooks, but cannot draw.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# The tree is bounded in skew and builds the pin latencies that PRE_CTS_TCL sets (README.rst).
# CTS_ARGS replaces the flow's own tree options, so the leaf size is repeated.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15 -latency_as_skew

# CHECKS
# With --no-guess laypnr stops at a constraint that names nothing, which it otherwise only warns of.
CHECK_EXE = /usr/local/bin/laypnr --no-guess

# PICTURES
# Layouts reach the viewer as DEF, since openroad cannot read laypnr's database.
VIEWER_EXE = /usr/local/bin/openroad
VIEWER_ENV = QT_QPA_PLATFORM=offscreen

# FOUR-STATE SIMULATION
# scripts/xcheck.py takes its simulator command from the environment.
export FOUR_STATE_SIM ?= /usr/local/bin/poppy sim --threads 1 --build-threads 2
