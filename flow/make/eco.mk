# ECO revision at 1.125 GHz: timing rounds on the frozen routed databases

ECO_PERIOD = 888.9

# Functional constraints at the ECO period
# Made from the base files at build time, so that the base stays their one source: the
# period line is the only line that changes, and every budget follows from it.
ECO_SDC_DIR = build/eco/sdc
ECO_PARTITION_SDC = $(ECO_SDC_DIR)/sdm_partition/func.sdc
ECO_TOP_SDC = $(ECO_SDC_DIR)/kearney_sdm/func.sdc

$(ECO_SDC_DIR)/%/func.sdc: flow/%/func.sdc
	@mkdir -p $(@D)
	sed 's/^set core_period 927\.5$$/set core_period $(ECO_PERIOD)/' $< > $@.new
	@if [ "$$(diff $< $@.new | grep -c '^>')" != 1 ]; then \
	  echo "eco: $< has no single period line to change"; rm -f $@.new; exit 1; \
	fi
	mv $@.new $@

.PHONY: eco-sdc
eco-sdc: $(ECO_PARTITION_SDC) $(ECO_TOP_SDC)

# Rounds
# Each round reads a routed database and its sign-off parasitics, and writes its own flow
# variant: the round's database as 6_1_fill.odb, then the flow's final report and GDS.
# The next round starts from the last one's 6_final.odb and its sign-off run's parasitics.
ECO_CAP_PERCENT = 4
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 8
ECO_PARASITICS ?= extracted
ECO_ROUTE_ITERATIONS ?= 6
ECO_WIRE_DELAY ?= 5
ECO_MOVE_SLEW ?= 50
ECO_PARTITION_MOVE_SLACK ?= $(ECO_SETUP_MARGIN)
ECO_TOP_MOVE_SLACK ?= 0
ECO_PARTITION_REPAIR_MARGIN ?= $(ECO_SETUP_MARGIN)
ECO_TOP_REPAIR_MARGIN ?= 2
ECO_SWAP_HOLD ?= 20
ECO_ISOLATE_SLEW ?= 60
ECO_REPEAT_WIRE ?= 20
ECO_REPEAT_LENGTH ?= 40
ECO_BUDGET ?=
ECO_DRY ?=
ECO_THREADS ?= 3
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE)'

ECO_PARTITION_ROUND ?= eco1
ECO_PARTITION_BASE ?= base
ECO_PARTITION_FROZEN = build/sdm_partition/results/asap7/sdm_partition/$(ECO_PARTITION_BASE)/6_final.odb
ECO_PARTITION_IN ?= $(ECO_PARTITION_FROZEN)
ECO_PARTITION_PARASITICS ?= build/signoff/sdm_partition/parasitics
ECO_PARTITION_DIR = build/sdm_partition/results/asap7/sdm_partition/$(ECO_PARTITION_ROUND)
ECO_PARTITION_LOGS = build/sdm_partition/logs/asap7/sdm_partition/$(ECO_PARTITION_ROUND)
ECO_PARTITION_LIST ?= eco/sdm_partition/$(ECO_PARTITION_ROUND).tsv
ECO_PARTITION_TOTAL ?= eco/sdm_partition/total.tsv

ECO_TOP_ROUND ?= eco1
ECO_TOP_BASE ?= base
ECO_TOP_FROZEN = build/kearney_sdm/results/asap7/kearney_sdm/$(ECO_TOP_BASE)/6_final.odb
ECO_TOP_IN ?= $(ECO_TOP_FROZEN)
ECO_TOP_PARASITICS ?= build/signoff/kearney_sdm/parasitics
ECO_TOP_VIEWS ?= $(ECO_PARTITION_DIR)
ECO_TOP_DIR = build/kearney_sdm/results/asap7/kearney_sdm/$(ECO_TOP_ROUND)
ECO_TOP_LOGS = build/kearney_sdm/logs/asap7/kearney_sdm/$(ECO_TOP_ROUND)
ECO_TOP_LIST ?= eco/kearney_sdm/$(ECO_TOP_ROUND).tsv
ECO_TOP_TOTAL ?= eco/kearney_sdm/total.tsv

ECO_SETTINGS = FLOW_HOME=$(FLOW_HOME) ECO_CAP_PERCENT=$(ECO_CAP_PERCENT) ECO_BUDGET=$(ECO_BUDGET) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_DRY=$(ECO_DRY) ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_WIRE_DELAY=$(ECO_WIRE_DELAY) ECO_MOVE_SLEW=$(ECO_MOVE_SLEW) ECO_SWAP_HOLD=$(ECO_SWAP_HOLD) \
  ECO_ISOLATE_SLEW=$(ECO_ISOLATE_SLEW) ECO_REPEAT_WIRE=$(ECO_REPEAT_WIRE) ECO_REPEAT_LENGTH=$(ECO_REPEAT_LENGTH)

# A round must not write into the frozen level's folder or an earlier round's
define eco_guard
	@case "$(1)" in */base|*/p[0-9]*) echo "eco: $(1) is not an ECO variant folder"; exit 1;; esac
	@if [ -e $(1)/6_final.odb ] && [ -z "$(ECO_DRY)" ]; then echo "eco: $(1) holds a round already"; exit 1; fi
endef

.PHONY: eco-partition eco-partition-finish eco-partition-views
eco-partition: $(ECO_PARTITION_SDC)
	$(call eco_guard,$(ECO_PARTITION_DIR))
	mkdir -p $(ECO_PARTITION_DIR) $(ECO_PARTITION_LOGS)
	$(ECO_SETTINGS) ECO_MOVE_SLACK=$(ECO_PARTITION_MOVE_SLACK) ECO_REPAIR_MARGIN=$(ECO_PARTITION_REPAIR_MARGIN) ECO_ROUND=$(ECO_PARTITION_ROUND) ECO_IN=$(ECO_PARTITION_IN) \
	  ECO_FROZEN=$(ECO_PARTITION_FROZEN) ECO_SDC=$(ECO_PARTITION_SDC) \
	  ECO_SPEF_SLOW=$(ECO_PARTITION_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_PARTITION_PARASITICS)/FF.spef \
	  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" ECO_TOP_LAYER=M6 \
	  ECO_OUT_DIR=$(ECO_PARTITION_DIR) ECO_LIST=$(ECO_PARTITION_LIST) ECO_TOTAL=$(ECO_PARTITION_TOTAL) \
	  ECO_LOG=$(ECO_PARTITION_LOGS)/eco_round.log \
	  $(ECO_OPENROAD) eco/round.tcl > $(ECO_PARTITION_LOGS)/eco_round.log 2>&1; \
	  status=$$?; grep '^ECO' $(ECO_PARTITION_LOGS)/eco_round.log; exit $$status
	@if [ -z "$(ECO_DRY)" ]; then $(MAKE) --no-print-directory eco-partition-finish; fi

# The partition's round and then its views, one after the other, for make signoff
.PHONY: eco-partition-level
eco-partition-level:
	$(MAKE) --no-print-directory eco-partition
	$(MAKE) --no-print-directory eco-partition-views

# The flow's final report and GDS on the round's database, with the ECO constraints
eco-partition-finish: $(ECO_PARTITION_SDC)
	cp $(ECO_PARTITION_SDC) $(ECO_PARTITION_DIR)/6_1_fill.sdc
	cp $(dir $(ECO_PARTITION_FROZEN))1_2_yosys.v $(ECO_PARTITION_DIR)/1_2_yosys.v
	$(ECO_FLOW) $(PARTITION_SETTINGS) FLOW_VARIANT=$(ECO_PARTITION_ROUND) do-6_report do-gds

# Timing views and abstract for the top's rounds
eco-partition-views:
	$(MAKE) --no-print-directory partition-views VIEW_ODB=$(ECO_PARTITION_DIR)/6_final.odb \
	  VIEW_SPEF=$(ECO_PARTITION_DIR)/6_final.spef VIEW_DIR=$(ECO_PARTITION_DIR)

# Top rounds take the ECO partition's views, which have the frozen partition's LEF
.PHONY: eco-top eco-top-finish
eco-top: $(ECO_TOP_SDC)
	$(call eco_guard,$(ECO_TOP_DIR))
	@test -e $(ECO_TOP_VIEWS)/sdm_partition_slow.lib || { echo "eco: no partition views in $(ECO_TOP_VIEWS)"; exit 1; }
	mkdir -p $(ECO_TOP_DIR) $(ECO_TOP_LOGS)
	$(ECO_SETTINGS) ECO_MOVE_SLACK=$(ECO_TOP_MOVE_SLACK) ECO_REPAIR_MARGIN=$(ECO_TOP_REPAIR_MARGIN) ECO_ROUND=$(ECO_TOP_ROUND) ECO_IN=$(ECO_TOP_IN) \
	  ECO_FROZEN=$(ECO_TOP_FROZEN) ECO_SDC=$(ECO_TOP_SDC) \
	  ECO_SPEF_SLOW=$(ECO_TOP_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_TOP_PARASITICS)/FF.spef \
	  SLOW_LIBS="$(call corner_libs,SS) $(ECO_TOP_VIEWS)/sdm_partition_slow.lib" \
	  FAST_LIBS="$(call corner_libs,FF) $(ECO_TOP_VIEWS)/sdm_partition_fast.lib" ECO_TOP_LAYER=M7 \
	  ECO_OUT_DIR=$(ECO_TOP_DIR) ECO_LIST=$(ECO_TOP_LIST) ECO_TOTAL=$(ECO_TOP_TOTAL) \
	  ECO_LOG=$(ECO_TOP_LOGS)/eco_round.log \
	  $(ECO_OPENROAD) eco/round.tcl > $(ECO_TOP_LOGS)/eco_round.log 2>&1; \
	  status=$$?; grep '^ECO' $(ECO_TOP_LOGS)/eco_round.log; exit $$status
	@if [ -z "$(ECO_DRY)" ]; then $(MAKE) --no-print-directory eco-top-finish; fi

eco-top-finish: $(ECO_TOP_SDC)
	cp $(ECO_TOP_SDC) $(ECO_TOP_DIR)/6_1_fill.sdc
	cp $(dir $(ECO_TOP_FROZEN))1_2_yosys.v $(ECO_TOP_DIR)/1_2_yosys.v
	$(ECO_FLOW) $(TOP_SETTINGS) FLOW_VARIANT=$(ECO_TOP_ROUND) PARTITION_VIEWS=$(ECO_TOP_VIEWS) \
	  PARTITION_GDS=$(ECO_TOP_VIEWS)/6_final.gds do-6_report do-gds

# Sign-off of a round, whole, on its own configuration
ECO_PARTITION_SIGNOFF = $(SIGNOFF) run signoff/sdm_partition_eco.toml -j $(ECO_THREADS) -D variant=$(ECO_PARTITION_ROUND) \
  -D frozen=$(ECO_PARTITION_BASE)
ECO_TOP_SIGNOFF = $(SIGNOFF) run signoff/kearney_sdm_eco.toml -j $(ECO_THREADS) -D variant=$(ECO_TOP_ROUND) \
  -D frozen=$(ECO_TOP_BASE) -D partition=$(ECO_PARTITION_ROUND)

.PHONY: eco-signoff-partition eco-signoff-top
eco-signoff-partition: $(ECO_PARTITION_SDC)
	$(ECO_PARTITION_SIGNOFF) --out build/signoff/sdm_partition_$(ECO_PARTITION_ROUND)
eco-signoff-top: $(ECO_TOP_SDC)
	$(ECO_TOP_SIGNOFF) --out build/signoff/kearney_sdm_$(ECO_TOP_ROUND)

# Cell cap: sign-off's frozen comparison and its goal eco_touched_pct, at most 4% of the
# frozen level's standard cells over all rounds. The goal is read from the report, since
# the other goals (die area) are judged in the same check.
ECO_CAP_CHECKS = frozen,placement,goals
ECO_CAP_ITEM = python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["goals"]["items"]; \
  print(" ".join(item["status"] for item in items if item["name"] == "eco_touched_pct") or "missing")'

.PHONY: eco-cap eco-cap-bad
eco-cap: $(ECO_PARTITION_SDC) $(ECO_TOP_SDC)
	@status=0; \
	for level in partition top; do \
	  case $$level in \
	    partition) run="$(ECO_PARTITION_SIGNOFF)"; odb=$(ECO_PARTITION_DIR)/6_final.odb;; \
	    *) run="$(ECO_TOP_SIGNOFF)"; odb=$(ECO_TOP_DIR)/6_final.odb;; \
	  esac; \
	  if [ ! -e $$odb ]; then echo "eco-cap: $$odb does not exist, $$level not judged"; status=1; continue; fi; \
	  $$run --only $(ECO_CAP_CHECKS) --out build/signoff/eco_cap_$$level > build/signoff/eco_cap_$$level.log 2>&1; \
	  grep -e 'eco_touched_pct' -e '^FAIL' build/signoff/eco_cap_$$level.log; \
	  cap=$$($(ECO_CAP_ITEM) build/signoff/eco_cap_$$level/report.json); \
	  frozen=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' \
	    build/signoff/eco_cap_$$level/report.json); \
	  echo "eco-cap: $$level cap $$cap, frozen $$frozen"; \
	  if [ "$$cap" != pass ] || [ "$$frozen" != pass ]; then status=1; fi; \
	done; exit $$status

# The bad case swaps the Vt of 5% of the frozen partition's cells. The cap must fail.
ECO_CAP_BAD_DIR = build/sdm_partition/results/asap7/sdm_partition/eco_cap_bad
eco-cap-bad: $(ECO_PARTITION_SDC)
	DAMAGE_IN=$(ECO_PARTITION_FROZEN) DAMAGE_OUT=$(ECO_CAP_BAD_DIR)/6_final.odb \
	  $(ECO_OPENROAD) tests/cases/eco_cap_damage.tcl | grep '^damage'
	@$(SIGNOFF) run signoff/sdm_partition_eco.toml -j $(ECO_THREADS) -D variant=eco_cap_bad -D frozen=$(ECO_PARTITION_BASE) \
	  --only $(ECO_CAP_CHECKS) --out build/signoff/eco_cap_bad > build/signoff/eco_cap_bad.log 2>&1; \
	status=$$?; \
	grep -e 'eco_touched_pct' -e '^FAIL' -e '^SIGNOFF' build/signoff/eco_cap_bad.log; \
	cap=$$($(ECO_CAP_ITEM) build/signoff/eco_cap_bad/report.json); \
	if [ $$status -eq 0 ] || [ "$$cap" != fail ]; then \
	  echo "eco-cap-bad: exit $$status, cap $$cap: the cap passed a damaged ECO"; exit 1; \
	fi; \
	echo "eco-cap-bad: the cap failed as it must"

# Estimator loop stages at the ECO period, on a round's routed databases
.PHONY: eco-loop-slack eco-loop-slack-partition
eco-loop-slack-partition: $(ECO_PARTITION_SDC)
	LOOP_ODB=$(ECO_PARTITION_DIR)/6_final.odb LOOP_SDC=$(ECO_PARTITION_SDC) LOOP_CLOCK_TREE=1 \
	  LIB_FILES="$(SLOW_LIBS)" FLOW_HOME=$(FLOW_HOME) $(ECO_OPENROAD) flow/scripts/loop_slack.tcl
eco-loop-slack: eco-loop-slack-partition $(ECO_TOP_SDC)
	LOOP_ODB=$(ECO_TOP_DIR)/6_final.odb LOOP_SDC=$(ECO_TOP_SDC) LOOP_CLOCK_TREE=1 \
	  LIB_FILES="$(SLOW_LIBS) $(ECO_TOP_VIEWS)/sdm_partition_slow.lib" FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_OPENROAD) flow/scripts/loop_slack.tcl
