include $(PROJECT_ROOT)/tools/tools.mk

export PLATFORM = ihp-sg13g2
export WORK_HOME = $(LEVEL_BUILD)

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES ?= 4

# SYNTHESIS
# The netlist comes from our own synthesis step, so the flow only copies it.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 20 20

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The IHP cells allow a fan-out of 8, which binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
