# KEARNEY-SDM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF ?= signoff
OPENROAD ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis also bars SLVT: ABC would take it wherever it is fastest, a third of all
# cells. Timing repair may still swap critical cells to SLVT.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# The flow's own make runs one job at a time: its stages write side files (2_1_floorplan.sdc)
# that no rule makes, and under the jobs of make -j signoff it looked for one before the
# stage that writes it had ended ("No rule to make target").
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ORFS_SYNTH = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

PARTITION_SETTINGS = DESIGN_CONFIG=flow/sdm_partition/config.mk WORK_HOME=build/sdm_partition
PARTITION_FLOW = $(ORFS) $(PARTITION_SETTINGS)
PARTITION_SYNTH = $(ORFS_SYNTH) $(PARTITION_SETTINGS)
PARTITION_RESULTS = build/sdm_partition/results/asap7/sdm_partition/base
PARTITION_REPORTS = build/sdm_partition/reports/asap7/sdm_partition/base
TOP_SETTINGS = DESIGN_CONFIG=flow/kearney_sdm/config.mk WORK_HOME=build/kearney_sdm
TOP_FLOW = $(ORFS) $(TOP_SETTINGS)
TOP_SYNTH = $(ORFS_SYNTH) $(TOP_SETTINGS)
TOP_VARIANT ?= base
TOP_RESULTS = build/kearney_sdm/results/asap7/kearney_sdm/$(TOP_VARIANT)
TOP_REPORTS = build/kearney_sdm/reports/asap7/kearney_sdm/$(TOP_VARIANT)

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

.PHONY: all
all: partition-place top-synth

# Stale stages
# ORFS tracks its own inputs by date, but not our hooks or outlines. Each stage's
# database keeps a stamp of its hooks' content; when the content changes, the database
# is removed and ORFS reruns from there. The stamp is renewed only when it differs, and by
# a rename: under make -j signoff two steps check the same stage at once, and in S19 one
# read the stamp while the other rewrote it, took it for changed, and removed the
# partition's synthesis under the other's feet.
define stale
	@stamp=$(1).inputs; sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ -e $(1) ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" != "$$sum" ]; then \
	  echo "inputs of $(notdir $(1)) changed: rerun from there"; rm -f $(1); \
	fi; \
	mkdir -p $(dir $(1)); \
	if [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then echo $$sum > $$stamp.$$$$; mv $$stamp.$$$$ $$stamp; fi
endef

# RTL snapshot
# Synthesis reads a copy of the design's files, renewed only where a file changed.
# An edit that lands while a later stage runs then cannot start a synthesis there,
# which would miss the synthesis-only settings.
define snapshot
	@mkdir -p $(2)
	@for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)); do \
	  cmp -s $$file $(2)/$$(basename $$file) || cp $$file $(2)/; \
	done
endef

.PHONY: partition-stale
partition-stale:
	$(call stale,$(PARTITION_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/sdm_partition/synth.mk)
	$(call stale,$(PARTITION_RESULTS)/2_1_floorplan.odb,flow/sdm_partition/outline.mk flow/sdm_partition/func.sdc flow/scripts/pins_partition.tcl flow/scripts/scan_swap.tcl flow/scripts/macros_partition.tcl flow/scripts/macro_tracks.tcl flow/scripts/pdn_partition.tcl)
	$(call stale,$(PARTITION_RESULTS)/3_3_place_gp.odb,flow/scripts/scan_stitch.tcl flow/scripts/global_place_post.tcl)
	$(call stale,$(PARTITION_RESULTS)/4_1_cts.odb,flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/clock_leaf_split.tcl flow/scripts/wire_rc.tcl)

# Partition stages
.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-cts partition-route partition-final
partition-synth: partition-stale
	$(call snapshot,designs/sdm_partition.json,build/sdm_partition/rtl)
	$(PARTITION_SYNTH) synth
partition-floorplan: partition-synth
	$(PARTITION_FLOW) floorplan
partition-global-place: partition-synth
	$(PARTITION_FLOW) 3_3_place_gp
partition-place: partition-synth
	$(PARTITION_FLOW) place
partition-cts: partition-synth
	$(PARTITION_FLOW) cts
partition-route: partition-synth
	$(PARTITION_FLOW) route
partition-final: partition-synth
	$(PARTITION_FLOW) finish

# Partition views for the top, from the routed partition, one corner a session
# (with several corners loaded, the fast view would get the slow clock-to-output)
# The platform ships the FF corner's SIMPLE RVT cells twice (211120 and 250407, the same
# content); the flow's own list takes 211120, and so do these lists.
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

.PHONY: partition-abstract partition-early-views
partition-abstract: partition-final
	$(MAKE) --no-print-directory partition-views VIEW_ODB=$(PARTITION_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(PARTITION_RESULTS)/6_final.spef VIEW_DIR=$(PARTITION_RESULTS)

# Early views from the partition after its clock tree, on which the top is placed while
# the partition is routed. Their abstract blocks M1 to M6 over the core, as the routed
# partition's does; the top's tree, repair and routing take the routed partition's views.
# They too are written once and never asked for again, so that the top's placement does
# not restart when the partition's later stages run.
EARLY_VIEWS = build/sdm_partition/early
.PHONY: partition-early-views
partition-early-views: $(EARLY_VIEWS)/sdm_partition_slow.lib
$(EARLY_VIEWS)/sdm_partition_slow.lib:
	$(MAKE) --no-print-directory partition-cts
	$(MAKE) --no-print-directory partition-views VIEW_ODB=$(PARTITION_RESULTS)/4_cts.odb \
	  VIEW_SPEF= VIEW_DIR=$(EARLY_VIEWS)

.PHONY: partition-views
partition-views:
	mkdir -p $(VIEW_DIR)
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(call corner_libs,SS)";; fast) libs="$(call corner_libs,FF)";; \
	    *) libs="$(call corner_libs,TT)";; esac; \
	  VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
	    LIB_FILES="$$libs" $(OPENROAD) flow/scripts/partition_view.tcl \
	    > $(VIEW_DIR)/view_$$corner.log || exit 1; \
	done

# The top reads the partition's views and GDS only once they exist, and never asks for them
# again: the finish step rewrites the GDS whenever the flow finds any of its inputs newer,
# and the GDS that the partition's sign-off run judged must be the one in the top.
$(PARTITION_RESULTS)/sdm_partition_slow.lib:
	$(MAKE) --no-print-directory partition-abstract

# Partition reports
.PHONY: partition-cells partition-timing top-timing
partition-cells: partition-synth
	CHECK_ODB=$(PARTITION_RESULTS)/1_synth.odb $(OPENROAD) flow/scripts/cell_count.tcl
partition-timing: partition-place
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb CHECK_SDC=flow/sdm_partition/func.sdc \
	  LIB_FILES="$(SLOW_LIBS)" $(OPENROAD) flow/scripts/report_timing.tcl \
	  | tee $(PARTITION_REPORTS)/placed_timing.txt

.PHONY: top-stale
top-stale:
	$(call stale,$(TOP_RESULTS)/2_1_floorplan.odb,flow/kearney_sdm/outline.mk flow/kearney_sdm/func.sdc flow/scripts/pins_top.tcl flow/scripts/scan_swap.tcl flow/scripts/corridors_top.tcl flow/scripts/floorplan_post_top.tcl flow/scripts/macros_top.tcl flow/scripts/macro_tracks.tcl flow/scripts/pdn_top.tcl)
	$(call stale,$(TOP_RESULTS)/3_3_place_gp.odb,flow/scripts/scan_stitch.tcl flow/scripts/global_place_post.tcl flow/scripts/global_place_post_top.tcl)
	$(call stale,$(TOP_RESULTS)/4_1_cts.odb,flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/cts_post_top.tcl flow/scripts/clock_leaf_split.tcl flow/scripts/wire_rc.tcl)
	$(call stale,$(TOP_RESULTS)/5_1_grt.odb,flow/scripts/global_route_pre_top.tcl flow/scripts/clock_balance.tcl flow/kearney_sdm/config.mk)
	$(call stale,$(TOP_RESULTS)/5_route.odb,flow/scripts/detail_route_post_top.tcl flow/scripts/route_repair.tcl flow/scripts/boundary_top.tcl flow/kearney_sdm/boundary.sdc flow/scripts/clock_balance.tcl flow/scripts/clock_leaf_pull.tcl flow/scripts/clock_leaf_split.tcl flow/kearney_sdm/config.mk)
	$(call stale,$(TOP_RESULTS)/6_final.gds,flow/scripts/final_pre_top.tcl)

# Top stages
# The top's netlist takes the partition as a black box from a view of its ports, written
# from the partition's floorplan, so that it is synthesized once whatever the partition's
# later views. The top is synthesized, floorplanned and placed on the partition's early
# views (after its tree), beside the partition's routing; from the tree on it takes the
# routed partition's views and GDS.
# Every top stage runs as the flow's own steps (do-), redone when the stage before it is
# newer or its hooks changed. The flow's stage targets would start again from synthesis
# each time: with a netlist given, synthesis writes no intermediate file for make to find,
# and copies the constraints afresh.
TOP_NETLIST = build/kearney_sdm/results/asap7/kearney_sdm/netlist/1_2_yosys.v
TOP_VIEWS ?= $(PARTITION_RESULTS)
TOP_EARLY = $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  PARTITION_VIEWS=$(EARLY_VIEWS)
TOP_BASE = $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  PARTITION_VIEWS=$(TOP_VIEWS)

# Runs $(2) when a file of $(1) is missing or older than a file of $(3)
define top_step
	@redo=; for file in $(1); do for source in $(3); do \
	  [ -e $$file ] && [ ! $$source -nt $$file ] || redo=1; done; done; \
	if [ -n "$$redo" ]; then \
	  echo "top: $(notdir $(1)) from $(notdir $(3))"; $(2) || exit 1; \
	else echo "top: $(notdir $(1)) up to date"; fi
endef

.PHONY: partition-port-view top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final
# The port view is written beside the one in use and replaces it only where its content
# changed, so that the top's netlist is synthesized again only when the ports change.
PORT_VIEW = build/sdm_partition/ports
partition-port-view: partition-floorplan
	mkdir -p $(PORT_VIEW) $(PORT_VIEW).new
	VIEW_ODB=$(PARTITION_RESULTS)/2_1_floorplan.odb VIEW_SPEF= VIEW_CORNER=slow \
	  VIEW_DIR=$(PORT_VIEW).new LIB_FILES="$(call corner_libs,SS)" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/scripts/partition_view.tcl > $(PORT_VIEW).new/view_slow.log
	for file in sdm_partition_slow.lib sdm_partition.lef; do \
	  cmp -s $(PORT_VIEW).new/$$file $(PORT_VIEW)/$$file || cp $(PORT_VIEW).new/$$file $(PORT_VIEW)/$$file; \
	done
top-netlist: partition-port-view
	$(call snapshot,designs/kearney_sdm.json,build/kearney_sdm/rtl)
	$(TOP_SYNTH) FLOW_VARIANT=netlist PARTITION_VIEWS=$(PORT_VIEW) $(TOP_NETLIST)
top-synth: top-netlist $(EARLY_VIEWS)/sdm_partition_slow.lib
	$(call top_step,$(TOP_RESULTS)/1_synth.odb,$(TOP_EARLY) synth,$(TOP_NETLIST) $(EARLY_VIEWS)/sdm_partition.lef)
top-floorplan: top-synth top-stale
	$(call top_step,$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb,$(TOP_EARLY) do-floorplan,$(TOP_RESULTS)/1_synth.odb)
top-place: top-floorplan
	$(call top_step,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_place.odb,$(TOP_EARLY) do-place,$(TOP_RESULTS)/2_floorplan.odb)
top-cts: top-place $(TOP_VIEWS)/sdm_partition_slow.lib
	@cmp -s $(EARLY_VIEWS)/sdm_partition.lef $(TOP_VIEWS)/sdm_partition.lef || { \
	  echo "top: the routed partition's abstract differs from the one the top was placed on"; exit 1; }
	$(call top_step,$(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb,$(TOP_BASE) do-cts,$(TOP_RESULTS)/3_place.odb)
top-grt: top-cts
	$(call top_step,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_BASE) do-5_1_grt,$(TOP_RESULTS)/4_cts.odb)
top-route: top-grt
	$(call top_step,$(TOP_RESULTS)/5_route.odb,$(TOP_BASE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_RESULTS)/5_1_grt.odb)
top-final: top-route
	$(call top_step,$(TOP_RESULTS)/6_final.gds,$(TOP_BASE) do-finish do-gds,$(TOP_RESULTS)/5_route.odb)
top-timing: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=flow/kearney_sdm/func.sdc \
	  LIB_FILES="$(SLOW_LIBS) $(PARTITION_RESULTS)/sdm_partition_slow.lib" \
	  $(OPENROAD) flow/scripts/report_timing.tcl | tee $(TOP_REPORTS)/placed_timing.txt

# Sign-off's power sources at the top: the bump array's points on the M9 straps
.PHONY: top-power-sources
top-power-sources: top-floorplan
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/kearney_sdm.sources.toml \
	  $(OPENROAD) flow/scripts/bump_sources.tcl

# Layout pictures of the routed levels, before fill, for runs/ and the README
.PHONY: pictures
pictures:
	@mkdir -p build/pictures
	for level in partition top; do \
	  case $$level in partition) odb=$(PARTITION_RESULTS)/5_2_route.odb;; *) odb=$(TOP_RESULTS)/5_2_route.odb;; esac; \
	  CHECK_ODB=$$odb PICTURE_BOXES=build/pictures/$$level.txt $(OPENROAD) flow/scripts/layout_picture.tcl \
	    > build/pictures/$$level.log || exit 1; \
	  klayout -zz -r flow/scripts/layout_picture.py -rd boxes=build/pictures/$$level.txt \
	    -rd png=runs/$${level}_routed.png || exit 1; \
	done

# Floorplan and scan targets
FLOORPLAN_ODB = $(PARTITION_RESULTS)/3_place.odb

.PHONY: check-floorplan check-floorplan-bad check-floorplan-top
check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_CONFIG=flow/sdm_partition/config.mk \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl

check-floorplan-top: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/kearney_sdm/config.mk \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl

# The bad case damages a copy of the placed partition. The check must fail on it.
check-floorplan-bad:
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
	  CHECK_CONFIG=flow/sdm_partition/config.mk \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; fi; \
	echo "check-floorplan-bad: the check failed as it must"

# Specification targets: utilization, channels, SLVT, placed cells, M7 corridors
TARGET_PARTITION_ODB = $(PARTITION_RESULTS)/6_final.odb
TARGET_TOP_ODB = $(TOP_RESULTS)/6_final.odb
TARGET_ONLY =
TARGET_SETTINGS = TARGET_PARTITION_ODB=$(TARGET_PARTITION_ODB) TARGET_TOP_ODB=$(TARGET_TOP_ODB) \
  TARGET_ONLY=$(TARGET_ONLY)

.PHONY: check-targets check-targets-bad
check-targets:
	$(TARGET_SETTINGS) $(OPENROAD) flow/scripts/check_targets.tcl

# The bad case damages the loaded levels in memory. Every item judged must fail.
check-targets-bad:
	@output=$$($(TARGET_SETTINGS) TARGET_DAMAGE=tests/cases/targets_damage.tcl \
	  $(OPENROAD) flow/scripts/check_targets.tcl 2>&1); \
	status=$$?; \
	echo "$$output" | grep -e '^TARGET' -e '^damage'; \
	if [ $$status -eq 0 ] || ! echo "$$output" | grep -q '^TARGET [^ ]* FAIL ' \
	    || echo "$$output" | grep -q -e '^TARGET [^ ]* PASS ' -e 'not judged'; then \
	  echo "check-targets-bad: an item passed or was not judged on a damaged design"; exit 1; \
	fi; \
	echo "check-targets-bad: every item judged failed as it must"

# Estimator loop: setup slack of each stage at SS, the partition's stages and the top's
LOOP_PARTITION_ODB = $(PARTITION_RESULTS)/3_place.odb
LOOP_TOP_ODB = $(TOP_RESULTS)/3_place.odb
LOOP_PARTITION = LOOP_ODB=$(LOOP_PARTITION_ODB) LOOP_SDC=flow/sdm_partition/func.sdc \
  LIB_FILES="$(SLOW_LIBS)" FLOW_HOME=$(FLOW_HOME)
LOOP_TOP = LOOP_ODB=$(LOOP_TOP_ODB) LOOP_SDC=flow/kearney_sdm/func.sdc \
  LIB_FILES="$(SLOW_LIBS) $(PARTITION_RESULTS)/sdm_partition_slow.lib" FLOW_HOME=$(FLOW_HOME)

.PHONY: loop-slack loop-slack-partition loop-slack-bad
loop-slack: loop-slack-partition
	$(LOOP_TOP) $(OPENROAD) flow/scripts/loop_slack.tcl
loop-slack-partition:
	$(LOOP_PARTITION) $(OPENROAD) flow/scripts/loop_slack.tcl

# The bad case renames the partition's threshold registers. The check must find edge 12 empty.
loop-slack-bad:
	@output=$$($(LOOP_PARTITION) LOOP_DAMAGE=tests/cases/targets_damage.tcl \
	  $(OPENROAD) flow/scripts/loop_slack.tcl 2>&1); \
	status=$$?; \
	echo "$$output" | grep -e '^LOOP' -e '^damage'; \
	if [ $$status -eq 0 ] || ! echo "$$output" | grep -q '^LOOP_STAGE 12 - no register matches'; then \
	  echo "loop-slack-bad: the check did not find the renamed stage empty"; exit 1; \
	fi; \
	echo "loop-slack-bad: the check failed as it must"

# Scan shift simulation through every chain, on netlists written from the placed
# databases without supply pins. The top's check is flat, with the partition's netlist.
SCAN_PARTITION_ODB ?= $(PARTITION_RESULTS)/3_place.odb
SCAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
SCAN_PARTITION_NETLIST ?= build/scan_shift/sdm_partition.v
SCAN_TOP_NETLIST ?= build/scan_shift/kearney_sdm.v
SCAN_SHIFT = python3 tests/scan_shift.py

build/scan_shift/sdm_partition.v: $(SCAN_PARTITION_ODB)
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD)
build/scan_shift/kearney_sdm.v: $(SCAN_TOP_ODB)
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD)

.PHONY: scan-shift-partition scan-shift-top scan-shift-bad
scan-shift-partition: $(SCAN_PARTITION_NETLIST)
	$(SCAN_SHIFT) --top sdm_partition --hold core_rst_n=1 --out build/scan_shift/partition \
	  $(SCAN_PARTITION_NETLIST)
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
	$(SCAN_SHIFT) --top kearney_sdm --hold core_rst_n=1 --hold axi_rst_n=1 --out build/scan_shift/top \
	  $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)

# The bad case breaks three chains of a copy of the partition's netlist, one of them
# so that only the simulation can find it. The check must fail every broken chain.
scan-shift-bad: $(SCAN_PARTITION_NETLIST)
	@mkdir -p build/scan_shift
	$(SCAN_SHIFT) --damage --top sdm_partition --hold core_rst_n=1 --out build/scan_shift/bad \
	  $(SCAN_PARTITION_NETLIST) > build/scan_shift/bad.log; \
	status=$$?; cat build/scan_shift/bad.log; \
	if [ $$status -ne 1 ]; then echo "scan-shift-bad: exit $$status, not a failed check"; exit 1; fi
	awk '/^DAMAGE /{sub(":$$", "", $$2); damaged[$$2] = 1} /^CHAIN .* FAIL$$/{failed[$$2] = 1} \
	  END{for (port in damaged) if (!(port in failed)) {print "scan-shift-bad: " port " passed"; bad = 1}; exit bad}' \
	  build/scan_shift/bad.log
	@echo "scan-shift-bad: the check failed every broken chain, as it must"

# Flat timing across both levels in sta, from the sign-off runs' netlists and parasitics,
# at SS and FF in both modes. The bad case adds 2 ns of setup uncertainty and must fail.
SIGNOFF_TOP_OUT ?= build/signoff/kearney_sdm
SIGNOFF_PARTITION_OUT ?= build/signoff/sdm_partition
FLAT_FUNC_SDC ?= flow/kearney_sdm/func.sdc
FLAT = FLAT_TOP=$(SIGNOFF_TOP_OUT) FLAT_PARTITION=$(SIGNOFF_PARTITION_OUT) FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) \
  sta -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p build/flat_timing; status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; *) libs="$(call corner_libs,FF)";; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner LIB_FILES="$$libs" $(FLAT) flow/scripts/flat_timing.tcl \
	    > build/flat_timing/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -h '^FLAT' build/flat_timing/$${mode}_$${corner}.log || { echo "FLAT $$mode $$corner did not run"; status=1; }; \
	done; done; exit $$status

flat-timing-bad:
	@mkdir -p build/flat_timing; \
	for bad in setup slew; do \
	  FLAT_BAD=$$bad FLAT_MODE=func FLAT_CORNER=SS LIB_FILES="$(call corner_libs,SS)" $(FLAT) \
	    flow/scripts/flat_timing.tcl > build/flat_timing/bad_$$bad.log 2>&1; status=$$?; \
	  grep -h '^FLAT' build/flat_timing/bad_$$bad.log; \
	  if [ $$status -ne 1 ]; then echo "flat-timing-bad ($$bad): expected exit 1, got $$status"; exit 1; fi; \
	  echo "flat-timing-bad ($$bad): the check failed as it must"; \
	done

# Worst slack between axi_clk and core_clk each way, at SS and FF, at the top on the
# partitions' views (the flat timing step prints the same lines across the hierarchy).
# Reads the revision's sign-off output folders; REVISION=eco for the ECO revision.
.PHONY: crossing-slack
crossing-slack:
	@mkdir -p build/crossing_slack; status=0; \
	for corner in SS FF; do \
	  case $$corner in SS) libs="$(call corner_libs,SS)"; view=slow;; *) libs="$(call corner_libs,FF)"; view=fast;; esac; \
	  CROSS_TOP=$(call revision,TOP_OUT) CROSS_CORNER=$$corner CROSS_SDC=$(call revision,FLAT_SDC) \
	    CROSS_VIEW=$(call revision,PARTITION_RESULTS)/sdm_partition_$$view.lib LIB_FILES="$$libs" \
	    sta -no_init -no_splash -exit flow/scripts/crossing_slack.tcl \
	    > build/crossing_slack/$(REVISION)_$$corner.log 2>&1 || status=1; \
	  grep -h '^CROSSING' build/crossing_slack/$(REVISION)_$$corner.log || { echo "CROSSING $$corner did not run"; status=1; }; \
	done; exit $$status

# Clock insertion delay and skew of each level at SS, from its final database
.PHONY: clock-report
clock-report:
	CLOCK_ODB=$(PARTITION_RESULTS)/6_final.odb CLOCK_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  CLOCK_SDC=flow/sdm_partition/func.sdc LIB_FILES="$(call corner_libs,SS)" \
	  $(OPENROAD) flow/scripts/clock_report.tcl | grep -e '^CLOCK' -e '^BLOCK'
	CLOCK_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef \
	  CLOCK_SDC=flow/kearney_sdm/func.sdc \
	  LIB_FILES="$(call corner_libs,SS) $(PARTITION_RESULTS)/sdm_partition_slow.lib" \
	  $(OPENROAD) flow/scripts/clock_report.tcl | grep -e '^CLOCK' -e '^BLOCK'

# CI: the partition through global placement, held to its constraints, macros,
# supplies and floorplan, then early sign-off on it. CI synthesizes and places a variant
# of its own, with the partition's settings but without the timing- and
# routability-driven passes, which judge nothing that CI checks and take most of the time.
CI_RESULTS = build/sdm_partition/results/asap7/sdm_partition/ci
CI_FLOW = $(PARTITION_FLOW) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
CI_PLACED = $(CI_RESULTS)/3_3_place_gp.odb

# CI runs under make -j (.ci/run): the function checks beside the flow, and the top's
# netlist beside the partition's placement. Threads are pinned for each job: the flow
# takes NUM_CORES, each sign-off run CI_SIGNOFF_CORES, and every other check one.
CI_SIGNOFF_CORES ?= 3
CI_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: ci ci-function ci-partition ci-top cases
ci: ci-partition ci-top ci-function

# Model, bench, coverage and mutants at both levels, the four-state reset check and the
# loop latency
CI_FUNCTION = ci-model ci-bench-partition ci-bench-top ci-reset-xcheck loop-latency loop-latency-bad
.PHONY: $(CI_FUNCTION)
ci-function: $(CI_FUNCTION)
ci-model:
	python3 -m pytest -q -p no:cacheprovider model
ci-bench-partition:
	$(SIGNOFF) run signoff/sdm_partition.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_CORES) --out build/signoff_function_partition
ci-bench-top:
	$(SIGNOFF) run signoff/kearney_sdm.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_CORES) --out build/signoff_function_top
ci-reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) bash tests/reset_xcheck.sh

# Estimator loop latency in cycles, at most 12; the bad case holds it to 11 and must fail.
# The bad case runs in the good run's folder, where Verilator finds the model up to date.
.PHONY: loop-latency loop-latency-bad
loop-latency:
	bash tests/loop_latency.sh

loop-latency-bad: loop-latency
	bash tests/loop_latency.sh --limit 11; status=$$?; \
	if [ $$status -ne 1 ]; then echo "loop-latency-bad: expected exit 1, got $$status"; exit 1; fi; \
	echo "loop-latency-bad: the check failed as it must"

# Bench vectors from the reference model
cases:
	python3 tests/gen_cases.py

# Partition: synthesis, the floorplan, global placement, and the checks on it side by side
CI_PARTITION = ci-constraints ci-floorplan ci-targets ci-loop-slack ci-scan-shift ci-early-partition
.PHONY: ci-partition-synth ci-partition-floorplan ci-partition-place $(CI_PARTITION)
ci-partition: $(CI_PARTITION)
ci-partition-synth:
	$(call stale,$(CI_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/sdm_partition/synth.mk)
	$(call snapshot,designs/sdm_partition.json,build/sdm_partition/rtl)
	$(PARTITION_SYNTH) FLOW_VARIANT=ci synth
ci-partition-floorplan: ci-partition-synth
	$(CI_FLOW) $(CI_RESULTS)/2_1_floorplan.odb
ci-partition-place: ci-partition-floorplan
	$(CI_FLOW) 3_3_place_gp
ci-constraints: ci-partition-place
	for mode in func shift; do \
	  CHECK_ODB=$(CI_PLACED) CHECK_SDC=flow/sdm_partition/$$mode.sdc \
	    LIB_FILES="$(SLOW_LIBS)" $(CI_OPENROAD) flow/scripts/ci_checks.tcl || exit 1; \
	done
ci-floorplan: ci-partition-place
	$(MAKE) --no-print-directory NUM_CORES=1 check-floorplan check-floorplan-bad \
	  FLOORPLAN_ODB=$(CI_PLACED)
ci-targets: ci-partition-place
	$(MAKE) --no-print-directory NUM_CORES=1 check-targets-bad TARGET_ONLY=partition \
	  TARGET_PARTITION_ODB=$(CI_PLACED)
ci-loop-slack: ci-partition-place
	$(MAKE) --no-print-directory NUM_CORES=1 loop-slack-partition loop-slack-bad \
	  LOOP_PARTITION_ODB=$(CI_PLACED)
ci-scan-shift: ci-partition-place
	$(MAKE) --no-print-directory NUM_CORES=1 scan-shift-partition scan-shift-bad \
	  SCAN_PARTITION_ODB=$(CI_PLACED)
ci-early-partition: ci-partition-place
	$(SIGNOFF) run signoff/sdm_partition.toml --early $(CI_PLACED) -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff_early_partition_ci

# Top: its netlist against a port view of the CI floorplan, as top-netlist takes one of
# the partition's own floorplan, so that the top's synthesis runs beside the partition's
# placement. Early sign-off then judges that netlist.
CI_PORTS = build/sdm_partition/ci_ports
TOP_CI_RESULTS = build/kearney_sdm/results/asap7/kearney_sdm/ci
.PHONY: ci-port-view ci-top-netlist
ci-port-view: ci-partition-floorplan
	mkdir -p $(CI_PORTS)
	VIEW_ODB=$(CI_RESULTS)/2_1_floorplan.odb VIEW_SPEF= VIEW_CORNER=slow VIEW_DIR=$(CI_PORTS) \
	  FLOW_HOME=$(FLOW_HOME) LIB_FILES="$(call corner_libs,SS)" $(CI_OPENROAD) flow/scripts/partition_view.tcl \
	  > $(CI_PORTS)/view_slow.log
ci-top-netlist: ci-port-view
	$(call snapshot,designs/kearney_sdm.json,build/kearney_sdm/rtl)
	$(TOP_SYNTH) FLOW_VARIANT=ci PARTITION_VIEWS=$(CI_PORTS) $(TOP_CI_RESULTS)/1_2_yosys.v
ci-top: ci-top-netlist
	$(SIGNOFF) run signoff/kearney_sdm.toml --early $(TOP_CI_RESULTS)/1_2_yosys.v \
	  -j $(CI_SIGNOFF_CORES) --out build/signoff_early_top_ci

# Early sign-off
.PHONY: early-partition early-top
early-partition: partition-place
	$(SIGNOFF) run signoff/sdm_partition.toml --early $(PARTITION_RESULTS)/3_place.odb \
	  --out build/signoff_early_partition
early-top: top-netlist
	$(SIGNOFF) run signoff/kearney_sdm.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_early_top

.PHONY: clean-partition clean-top
clean-partition:
	rm -rf build/sdm_partition
clean-top:
	rm -rf build/kearney_sdm
include flow/make/eco.mk
include flow/make/views.mk
include flow/make/signoff.mk
