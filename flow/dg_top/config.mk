PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = dg_top
export DESIGN_NICKNAME = dg_top
LEVEL_BUILD = $(PROJECT_ROOT)/build/dg_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/dg_top.flow.sdc
export FLOW_SDC = $(SDC_FILE)
export VERILOG_FILES ?= $(shell python3 $(PROJECT_ROOT)/flow/rtl_files.py dg_top --boxes $(SYNTH_BLACKBOXES))
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/dg_top.v
export SYNTH_RESETS = rst_n hresetn
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# PARTITION
# Four copies of the hardened partition, by the views that its own flow writes.
export SYNTH_BLACKBOXES = dg_diffuse
PARTITION_VIEWS = $(PROJECT_ROOT)/build/dg_diffuse/views
BLOCK_LEFS = $(PARTITION_VIEWS)/dg_diffuse.lef
BLOCK_SLOW_VIEWS = $(PARTITION_VIEWS)/dg_diffuse_slow.lib
BLOCK_FAST_VIEWS = $(PARTITION_VIEWS)/dg_diffuse_fast.lib
BLOCK_GDS = $(PROJECT_ROOT)/build/dg_diffuse/final.gds
include $(PROJECT_ROOT)/flow/libraries.mk

# FLOORPLAN
# The outline and the macro and pin places come from flow/floorplan.py.
-include $(LEVEL_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_BUILD)/floorplan/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/dg_top/pdn.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/dg_top/route_layers.tcl
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.62

# SCAN
# Chains 0 to 11 run through the partitions, 12 to 30 through the core clock's flops, and 31
# through the fabric clock's.
export SCAN_PARTITIONS = u_part0 u_part1 u_part2 u_part3
export SCAN_CHAINS = clk:12:19 hclk:31:1
export SCAN_GATED_OUTPUTS = 1

# CLOCK TREE
# The top SRAMs get the partition's early branch, for the same input hold. The partitions' own
# latency comes from max_clock_tree_path in their views, which the tree builder balances.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sram_clock.tcl
export SRAM_CLOCK_LEAD = 0.6
export KEEP_PORT_NETS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/partition_antennas.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
