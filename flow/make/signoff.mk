# Full sign-off: every level rebuilt, judged whole, and the project's own checks

SIGNOFF_REVISIONS ?= base eco
REVISION ?= base
SIGNOFF_SUMMARY ?= build/signoff/summary.txt
SIGNOFF_STEPS ?= build/signoff/steps
SIGNOFF_FLAGS ?=

# Revisions
# Each revision names the targets that build its two levels, its sign-off configurations
# and their output folders, its result folders and its RTL checks. make signoff runs both;
# SIGNOFF_REVISIONS=base runs the base revision alone.
SIGNOFF_PARTITION_EARLY_base = partition-early-views
SIGNOFF_PARTITION_BUILD_base = partition-abstract
SIGNOFF_TOP_PLACE_base = top-place
SIGNOFF_TOP_BUILD_base = top-final
SIGNOFF_PARTITION_CONFIG_base = signoff/sdm_partition.toml
SIGNOFF_TOP_CONFIG_base = signoff/kearney_sdm.toml
SIGNOFF_PARTITION_OUT_base = build/signoff/sdm_partition
SIGNOFF_TOP_OUT_base = build/signoff/kearney_sdm
SIGNOFF_PARTITION_RESULTS_base = $(PARTITION_RESULTS)
SIGNOFF_TOP_RESULTS_base = $(TOP_RESULTS)
SIGNOFF_RESET_CHECK_base = FLOW_HOME=$(FLOW_HOME) bash tests/reset_xcheck.sh
SIGNOFF_LOOP_CHECK_base = $(SIGNOFF_MAKE) loop-latency
SIGNOFF_FLAT_SDC_base = flow/kearney_sdm/func.sdc

# ECO revision: its rounds on the base revision's signed-off databases and sign-off
# parasitics (flow/make/eco.mk), judged on configurations of their own with their own
# output folders. It runs after the base revision, whose runs it reads.
SIGNOFF_PARTITION_EARLY_eco = eco-sdc
SIGNOFF_PARTITION_BUILD_eco = eco-partition-level ECO_THREADS=$(NUM_CORES)
SIGNOFF_TOP_PLACE_eco = eco-sdc
SIGNOFF_TOP_BUILD_eco = eco-top ECO_THREADS=$(NUM_CORES)
SIGNOFF_PARTITION_OUT_eco = build/signoff/sdm_partition_$(ECO_PARTITION_ROUND)
SIGNOFF_TOP_OUT_eco = build/signoff/kearney_sdm_$(ECO_TOP_ROUND)
SIGNOFF_PARTITION_CONFIG_eco = signoff/sdm_partition_eco.toml -D variant=$(ECO_PARTITION_ROUND) \
  -D frozen=$(ECO_PARTITION_BASE) --out $(SIGNOFF_PARTITION_OUT_eco)
SIGNOFF_TOP_CONFIG_eco = signoff/kearney_sdm_eco.toml -D variant=$(ECO_TOP_ROUND) -D frozen=$(ECO_TOP_BASE) \
  -D partition=$(ECO_PARTITION_ROUND) --out $(SIGNOFF_TOP_OUT_eco)
SIGNOFF_PARTITION_RESULTS_eco = $(ECO_PARTITION_DIR)
SIGNOFF_TOP_RESULTS_eco = $(ECO_TOP_DIR)
SIGNOFF_RESET_CHECK_eco = $(SIGNOFF_RESET_CHECK_base)
SIGNOFF_LOOP_CHECK_eco = $(SIGNOFF_LOOP_CHECK_base)
SIGNOFF_FLAT_SDC_eco = $(ECO_TOP_SDC)

revision = $(SIGNOFF_$(1)_$(REVISION))
STEP_DIR = $(SIGNOFF_STEPS)/$(REVISION)

# Steps call make through this variable, not MAKE itself, so that make -n signoff lists
# the steps without starting their builds
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# One step
# A failed step does not stop the others: the recipe always succeeds, and the summary
# sets the exit status. The step runs only if the steps it needs have passed, and passes
# on exit status 0 with its closing line in the log, so a crash or a missing report fails.
# Arguments: step, steps needed, command, verdict lines and closing line (grep -E), and
# the word for a pass.
define signoff_step
	@mkdir -p $(STEP_DIR)
	@echo "signoff: $(REVISION) $(1)"
	@log=$(STEP_DIR)/$(1).log; verdict=$(STEP_DIR)/$(1).txt; missing=; rm -f $$verdict; \
	for need in $(2); do \
	  grep -q '^PASS ' $(STEP_DIR)/$$need.txt 2>/dev/null || missing="$$missing $$need"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "not run: it needs$$missing" > $$log; \
	  echo "FAIL $(REVISION) $(1): not run, as$$missing did not pass" > $$verdict; \
	else \
	  start=$$(date +%s); \
	  ( $(3) ) > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=FAIL; \
	  if [ $$status -eq 0 ] && { [ -z '$(5)' ] || grep -Eq '$(5)' $$log; }; then result=$(or $(6),PASS); fi; \
	  { echo "$$result $(REVISION) $(1): exit $$status, $$seconds s"; \
	    grep -E '$(4)' $$log | head -40 | sed 's/^/    /'; } > $$verdict; \
	  if [ $$result = FAIL ] && ! grep -Eq '$(4)' $$log; then \
	    echo "    no verdict line; the log ends:" >> $$verdict; \
	    tail -5 $$log | sed 's/^/    /' >> $$verdict; \
	  fi; \
	fi; \
	cat $$verdict
endef

SIGNOFF_STEP_NAMES = partition-early partition-build partition-run top-place top-build top-run flat-timing scan-partition \
  scan-top targets clock-report reset-xcheck loop-latency

.PHONY: signoff signoff-summary signoff-revision $(addprefix signoff-,$(SIGNOFF_STEP_NAMES))
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-revision REVISION=$$revision || echo "signoff: $$revision stopped"; \
	done
	@$(MAKE) --no-print-directory signoff-summary

# Every revision's verdicts in one file; a step with no verdict did not run, and fails
signoff-summary:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@{ echo "make signoff at $$(git describe --always --dirty 2>/dev/null), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  for revision in $(SIGNOFF_REVISIONS); do \
	    for step in $(SIGNOFF_STEP_NAMES); do \
	      cat $(SIGNOFF_STEPS)/$$revision/$$step.txt 2>/dev/null \
	        || echo "FAIL $$revision $$step: no verdict, the step did not run"; \
	    done; \
	  done; } > $(SIGNOFF_SUMMARY)
	@failed=$$(grep -c '^FAIL ' $(SIGNOFF_SUMMARY)); \
	steps=$$(grep -c -E '^(PASS|FAIL|REPORT) ' $(SIGNOFF_SUMMARY)); \
	if [ $$failed -eq 0 ]; then line="SIGNOFF SUMMARY PASS: $$steps steps"; \
	else line="SIGNOFF SUMMARY FAIL: $$failed of $$steps steps failed or did not run"; fi; \
	echo "$$line" >> $(SIGNOFF_SUMMARY); \
	grep -E '^(PASS|FAIL|REPORT) ' $(SIGNOFF_SUMMARY); echo "$$line"; \
	echo "summary in $(SIGNOFF_SUMMARY)"; \
	[ $$failed -eq 0 ]

# One revision, in order: the partition built and signed off first, since the top's levels
# check reads the partition's run. Under make -j the top builds while the partition's run
# goes on.
signoff-revision:
	@if [ -z "$(call revision,PARTITION_BUILD)" ]; then \
	  echo "signoff: revision '$(REVISION)' has no settings"; exit 1; \
	fi
	@$(MAKE) --no-print-directory $(addprefix signoff-,$(SIGNOFF_STEP_NAMES)) REVISION=$(REVISION)

# Levels
# The partition is built to its tree and early views first; the top then synthesizes and
# places on those views while the partition is routed. The top's tree, repair and route
# wait for the routed partition, and read its views and GDS as they are, so the
# partition's run judges the GDS that goes into the top. No two steps run the flow on the
# same level at once.
signoff-partition-early:
	$(call signoff_step,partition-early,,$(SIGNOFF_MAKE) $(call revision,PARTITION_EARLY),$(SIGNOFF_BUILD_LINES))
signoff-partition-build: signoff-partition-early
	$(call signoff_step,partition-build,partition-early,$(SIGNOFF_MAKE) $(call revision,PARTITION_BUILD),$(SIGNOFF_BUILD_LINES))
signoff-partition-run: signoff-partition-build
	$(call signoff_step,partition-run,partition-build,$(SIGNOFF) run $(call revision,PARTITION_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS),$(SIGNOFF_RUN_LINES),^SIGNOFF PASS)
signoff-top-place: signoff-partition-early
	$(call signoff_step,top-place,partition-early,$(SIGNOFF_MAKE) $(call revision,TOP_PLACE),$(SIGNOFF_BUILD_LINES))
signoff-top-build: signoff-top-place signoff-partition-build
	$(call signoff_step,top-build,top-place partition-build,$(SIGNOFF_MAKE) $(call revision,TOP_BUILD),$(SIGNOFF_BUILD_LINES))
signoff-top-run: signoff-top-build signoff-partition-run
	$(call signoff_step,top-run,top-build,$(SIGNOFF) run $(call revision,TOP_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS),$(SIGNOFF_RUN_LINES),^SIGNOFF PASS)

SIGNOFF_BUILD_LINES = ^\[ERROR|\*\*\*
SIGNOFF_RUN_LINES = ^(FAIL|OPEN) +[a-z]|^SIGNOFF

# Flat timing, from both whole runs' netlists and parasitics
signoff-flat-timing: signoff-partition-run signoff-top-run
	$(call signoff_step,flat-timing,partition-build top-build,$(SIGNOFF_MAKE) flat-timing SIGNOFF_PARTITION_OUT=$(call revision,PARTITION_OUT) SIGNOFF_TOP_OUT=$(call revision,TOP_OUT) FLAT_FUNC_SDC=$(call revision,FLAT_SDC),^FLAT [a-z]|^FLAT ERROR,^FLAT [a-z]+ [A-Z]+ setup)

# Scan shift on the final databases. The top's check also reads the partition's netlist,
# so it waits for the partition's check, which writes that netlist.
SIGNOFF_SCAN ?= build/signoff/scan/$(REVISION)
SIGNOFF_SCAN_LINES = ^(CHAIN|ERROR|TRACE .*(stops|unconnected|reaches)|scan shift)
SIGNOFF_SCAN_PASSED = ^scan shift: [0-9]+ passed, 0 failed

$(SIGNOFF_SCAN)/sdm_partition.v: $(call revision,PARTITION_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD)
$(SIGNOFF_SCAN)/kearney_sdm.v: $(call revision,TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(OPENROAD)

signoff-scan-partition: signoff-partition-build
	$(call signoff_step,scan-partition,partition-build,$(SIGNOFF_MAKE) scan-shift-partition SCAN_PARTITION_NETLIST=$(SIGNOFF_SCAN)/sdm_partition.v,$(SIGNOFF_SCAN_LINES),$(SIGNOFF_SCAN_PASSED))
signoff-scan-top: signoff-top-build signoff-scan-partition
	$(call signoff_step,scan-top,partition-build top-build,$(SIGNOFF_MAKE) scan-shift-top SCAN_PARTITION_NETLIST=$(SIGNOFF_SCAN)/sdm_partition.v SCAN_TOP_NETLIST=$(SIGNOFF_SCAN)/kearney_sdm.v,$(SIGNOFF_SCAN_LINES),$(SIGNOFF_SCAN_PASSED))

# Specification targets on the final databases: utilization, channels, SLVT share, placed
# cells and M7 corridors. The outline's aspect ratio has no check of its own. The port
# registers' clock skew is judged by the sign-off command's clocks check, and the clock
# report adds each level's insertion delay and skew as figures.
signoff-targets: signoff-partition-build signoff-top-build
	$(call signoff_step,targets,partition-build top-build,$(SIGNOFF_MAKE) check-targets TARGET_PARTITION_ODB=$(call revision,PARTITION_RESULTS)/6_final.odb TARGET_TOP_ODB=$(call revision,TOP_RESULTS)/6_final.odb,^TARGETS? |^INFO ,^TARGETS PASSED)
signoff-clock-report: signoff-partition-build signoff-top-build
	$(call signoff_step,clock-report,partition-build top-build,$(SIGNOFF_MAKE) clock-report PARTITION_RESULTS=$(call revision,PARTITION_RESULTS) TOP_RESULTS=$(call revision,TOP_RESULTS),^(CLOCK|BLOCK) ,^CLOCK axi_clk ,REPORT)

# RTL checks: four-state reset and estimator loop latency
signoff-reset-xcheck:
	$(call signoff_step,reset-xcheck,,$(call revision,RESET_CHECK),^RESET XCHECK|cycles checked|unknown control output,^RESET XCHECK PASS$$)
signoff-loop-latency:
	$(call signoff_step,loop-latency,,$(call revision,LOOP_CHECK),^LOOP (distribution|intervals|max|PASS|FAIL),^LOOP PASS$$)
