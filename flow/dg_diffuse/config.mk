PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = dg_diffuse
export DESIGN_NICKNAME = dg_diffuse
LEVEL_BUILD = $(PROJECT_ROOT)/build/dg_diffuse
export SDC_FILE = $(PROJECT_ROOT)/constraints/dg_diffuse.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export VERILOG_FILES ?= $(shell python3 $(PROJECT_ROOT)/flow/rtl_files.py dg_diffuse)
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/dg_diffuse.v
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(PROJECT_ROOT)/flow/libraries.mk

# FLOORPLAN
# The outline and the macro and pin places come from flow/floorplan.py.
-include $(LEVEL_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_BUILD)/floorplan/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/dg_diffuse/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60

# LINK REGISTERS AND PORT BUFFERS
# The link registers are placed beside their pins, and every port buffer at its pin, so that no
# port net runs inside the partition. Repair is kept off the port nets.
export LINK_PORTS = ^(tin|tout)_
export LINK_BUFFER_SPACE = 10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export KEEP_PORT_NETS = 1

# SCAN
export SCAN_CHAINS = clk:0:3

# CLOCK TREE
# The SRAM clock pins are on a branch 0.6 ns ahead of the flip-flops, for the SRAMs' input hold.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sram_clock.tcl
export SRAM_CLOCK_LEAD = 0.6

# ROUTING
# 40 pF of decap cells go in before detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/decap.tcl
export DECAP_TARGET = 40
