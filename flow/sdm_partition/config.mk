# sdm_partition flow settings

export PLATFORM = asap7
export DESIGN_NAME = sdm_partition
export DESIGN_NICKNAME = sdm_partition

# Sources, from the snapshot that synthesis takes, and constraints
export VERILOG_FILES = $(addprefix build/sdm_partition/rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sdm_partition.json"))["files"]))')))
export SDC_FILE = flow/sdm_partition/func.sdc
export FLOW_SDC = flow/sdm_partition/func.sdc
export FLOW_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 927.5

# Delay-buffer SRAM, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/scripts/wire_rc.tcl

# Synthesis settings, in a file of their own so that make redoes synthesis when they change
include flow/sdm_partition/synth.mk

# Floorplan
include flow/sdm_partition/outline.mk
export FOOTPRINT_TCL = flow/scripts/pins_partition.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros_partition.tcl
# The SRAMs' 207 signal pins stand 0.144 um apart on their west edge. With rows 2 um
# from that edge, run P3's router left 528 faults there (M5 end-of-line and V4 spacing,
# runs/partition_route.rst): 6 um without rows lets it step the pins' vias apart.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/scripts/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement and scan
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_post.tcl
export SCAN_CHAINS = core_clk {0 1 2 3}
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl

# Clock tree and repair
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 25 um (the tree builder's own limits are
# 20 and 50 um). In P5 the typical-corner clock slew passed 60 ps at 10 pins, the worst behind the
# interval-sum clock gate (73 ps) and at a leaf of lane 3 (71 ps).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export SETUP_SLACK_MARGIN = 40
# Run S6 missed hold at FF by 0.95 ps with a 10 ps margin, and hold inside a partition
# reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 20

# Routing
# Run P3's router stalled near 340 violations at the delay-buffer SRAM's pin edge after
# its fifth pass, and each later pass took up to 7 minutes, so the router stops at its
# tenth.
export DETAILED_ROUTE_END_ITERATION = 10
