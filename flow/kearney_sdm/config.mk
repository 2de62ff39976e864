# kearney_sdm flow settings

export PLATFORM = asap7
export DESIGN_NAME = kearney_sdm
export DESIGN_NICKNAME = kearney_sdm

# Sources, from the snapshot that synthesis takes, and constraints
# The partition's own module is left out: its slow view stands in for it.
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kearney_sdm.json"))["files"]))')
export VERILOG_FILES = $(addprefix build/kearney_sdm/rtl/,$(filter-out sdm_partition.sv,$(notdir $(TOP_RTL))))
export SDC_FILE = flow/kearney_sdm/func.sdc
export FLOW_SDC = flow/kearney_sdm/func.sdc
export FLOW_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 927.5

# Hardened partition and record SRAMs
# Synthesis takes the partition as a black box from its slow view. A black box made
# from its RTL would carry its local parameters, which the netlist readers refuse.
PARTITION_VIEWS ?= build/sdm_partition/results/asap7/sdm_partition/base
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PARTITION_VIEWS)/sdm_partition.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_VIEWS)/sdm_partition_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed partition's layout goes into the top's GDS
PARTITION_GDS ?= build/sdm_partition/results/asap7/sdm_partition/base/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/sdm_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_VIEWS)/sdm_partition_fast.lib
export LAYER_PARASITICS_FILE = flow/scripts/wire_rc.tcl

# Synthesis, as for the partition
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
include flow/kearney_sdm/outline.mk
export FOOTPRINT_TCL = flow/scripts/pins_top.tcl
export POST_FLOORPLAN_TCL = flow/scripts/floorplan_post_top.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros_top.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/scripts/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_post_top.tcl
export SCAN_CHAINS = core_clk {16 17} axi_clk {18}
export SCAN_SYNCHRONIZED_PORTS = core_rst_n axi_rst_n
# The band holds the top's cells at about 40% of its area; a lower target spreads them
# over it evenly instead of packing them to 62% over the partitions' pins (T7).
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl

# Clock tree and repair
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
# core_clk gets a root buffer for each region of its sinks: band, strip and column
export CTS_REGION_ROOTS = core_clk
export POST_CTS_TCL = flow/scripts/cts_post_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 12 registers within 25 um (the tree builder's own limits are
# 20 and 50 um). In T5 the typical-corner clock slew reached 139 ps against 60 on 38 pins, at leaves of
# up to 17 registers.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export SETUP_SLACK_MARGIN = 40
# S11 missed hold by 61.3 ps at SS on scan-in paths that the routed tree set apart,
# with the repairs at global routing left out. They run again, with a wider margin.
export HOLD_SLACK_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/final_pre_top.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/global_route_pre_top.tcl
# Setup margin on the paths that a partition's view captures, for the routed repair
# (boundary_top.tcl): the view read 7.9 ps better than flat timing on T17 (S21).
export PARTITION_SETUP_MARGIN = 12
# Edge (ps) to which the routed repair sizes up the drivers of the partitions' data inputs
# (route_repair.tcl); 0 leaves them. The partitions' views are written with an ideal edge at
# their inputs, and flat timing of S22 read T20 26.0 ps short on a configuration pin with a
# 300 ps edge. T22 (100 ps, with a margin of 25 ps above) took flat timing to -3.9 ps on a
# port budget, with the configuration paths met, but the nets of the 400 drivers it sized
# were routed again, and two came back with 323 to 344 ps at their far loads (resistive
# wire behind a strong driver), so the top's sign-off failed on slew where T20 passed.
# Until those nets get a buffer beside their far loads, the setting stays off and the top
# is T20's (S22).
export PARTITION_PIN_SLEW = 0
# In T5 global routing left 30 to 50 overflowing edges after its tenth pass and no fewer
# after thirty, at the mouth of the channel under a record SRAM. It stops at ten, and the
# flow's repairs after it (which stop on any overflow) tell whether the route is clean.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# The kit has no antenna rules (sign-off reports antenna as not applicable).
export SKIP_ANTENNA_REPAIR = 1
# As in the partition, the router stops at its tenth pass.
export DETAILED_ROUTE_END_ITERATION = 10
# Repair on the routed wires, then routing of the changed nets only (see the script)
export POST_DETAIL_ROUTE_TCL = flow/scripts/detail_route_post_top.tcl
export ROUTE_REPAIR_HOLD_MARGIN = 8
# Setup margin of the routed repair's sizing. Flat timing (S21) read the symbol inputs'
# budget 5.9 ps tighter than the top on the partitions' views (sym_data[12] into
# input_lane_x[12]: +5.2 ps on the views, -0.7 ps flat), since there the mean clock
# arrival that the port budgets follow takes in the partitions' registers too.
export ROUTE_REPAIR_SETUP_MARGIN = 10
export ROUTE_REPAIR_SLEW_MARGIN = 10
# Sign-off limits clock slew to 60 ps at the typical corner; the slow corner read 6% more (T13)
export ROUTE_REPAIR_CLOCK_SLEW = 55
export ROUTE_REPAIR_ITERATIONS = 10
# One pass. A second pass, run on its own on T14's routed database (T14b), fixed setup by
# Vt swaps but left the one slew pin, and its router ended on 290 spacing faults beside clock
# nets, so the hook's loop stops after the first pass until that is understood.
export ROUTE_REPAIR_PASSES = 1
# Port registers within 25 ps of their clock's mean at both corners, against sign-off's
# 46.4 ps, by at most 80 threshold steps of clock cells (clock_balance.tcl). S18 read the
# column's input registers 64.0 ps late at FF and a pilot-unit scan-out register 76.2 ps
# early at SS, after a tree balanced on placement estimates.
export CLOCK_BALANCE_TARGET = 25
export CLOCK_BALANCE_STEPS = 80
