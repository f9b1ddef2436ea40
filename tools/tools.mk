# SYNTHESIS
# gatesyn runs tools/synth.tcl with its settings in the environment.
SYNTH_EXE ?= /usr/local/bin/gatesyn
SYNTH_SCRIPT_FILE := $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)

# PLACE AND ROUTE
# laypnr runs every step of the stock flow and the hooks, but cannot draw.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# PICTURES
# Layouts reach the viewer as DEF, since openroad cannot read laypnr's database.
VIEWER_EXE = /usr/local/bin/openroad
VIEWER_ENV = QT_QPA_PLATFORM=offscreen
