# Hand-off views of both levels, from their final databases alone

REVISION ?= base
VIEWS_DIR ?= build/views/$(REVISION)

# Final databases and mode constraints of each revision
VIEWS_sdm_partition_base ?= build/sdm_partition/results/asap7/sdm_partition/base
VIEWS_kearney_sdm_base ?= build/kearney_sdm/results/asap7/kearney_sdm/base
VIEWS_sdm_partition_base_func ?= flow/sdm_partition/func.sdc
VIEWS_sdm_partition_base_shift ?= flow/sdm_partition/shift.sdc
VIEWS_kearney_sdm_base_func ?= flow/kearney_sdm/func.sdc
VIEWS_kearney_sdm_base_shift ?= flow/kearney_sdm/shift.sdc

# The ECO revision is the last round of each level (ECO_PARTITION_ROUND, ECO_TOP_ROUND), with
# the functional constraints generated at its period. Shift mode keeps its 10 ns.
VIEWS_sdm_partition_eco ?= $(ECO_PARTITION_DIR)
VIEWS_kearney_sdm_eco ?= $(ECO_TOP_DIR)
VIEWS_sdm_partition_eco_func ?= $(ECO_PARTITION_SDC)
VIEWS_sdm_partition_eco_shift ?= flow/sdm_partition/shift.sdc
VIEWS_kearney_sdm_eco_func ?= $(ECO_TOP_SDC)
VIEWS_kearney_sdm_eco_shift ?= flow/kearney_sdm/shift.sdc

# Kit libraries of a view's corner
view_corner_libs = $(call corner_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))

# Views of one level: $(1) level, $(2) results folder, $(3) func SDC, $(4) shift SDC,
# $(5) further Liberty of each corner, with CORNER in place of the corner's name
define level_views
	@test -n "$(VIEWS_DIR)" -a -n "$(2)" || { echo "views: no results folder given for $(1) in revision $(REVISION)"; exit 1; }
	@test -n "$(3)" -a -n "$(4)" || { echo "views: no constraints given for $(1) in revision $(REVISION)"; exit 1; }
	@for file in $(2)/6_final.odb $(2)/6_final.gds $(3) $(4); do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@test ! $(2)/6_final.odb -nt $(2)/6_final.gds || { echo "views: $(2)/6_final.gds is older than its database"; exit 1; }
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	VIEW_ODB=$(2)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) \
	  LIB_FILES="$(call view_corner_libs,slow) $(subst CORNER,slow,$(5))" \
	  $(OPENROAD) flow/scripts/view_layout.tcl > $(VIEWS_DIR)/$(1)/logs/layout.log 2>&1 \
	  || { echo "views: $(1) layout views failed, see $(VIEWS_DIR)/$(1)/logs/layout.log"; exit 1; }
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(call view_corner_libs,slow)";; fast) libs="$(call view_corner_libs,fast)";; \
	    *) libs="$(call view_corner_libs,typical)";; esac; \
	  VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$$corner.spef VIEW_SDC=$(3) \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR)/$(1) LIB_FILES="$$libs $(subst CORNER,$$corner,$(5))" \
	    $(OPENROAD) flow/scripts/view_timing.tcl > $(VIEWS_DIR)/$(1)/logs/timing_$$corner.log 2>&1 \
	    || { echo "views: $(1) $$corner model failed, see $(VIEWS_DIR)/$(1)/logs/timing_$$corner.log"; exit 1; }; \
	done
	for mode in func shift; do \
	  case $$mode in func) sdc=$(3);; *) sdc=$(4);; esac; \
	  VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow.spef VIEW_SDC=$$sdc VIEW_MODE=$$mode \
	    VIEW_DIR=$(VIEWS_DIR)/$(1) LIB_FILES="$(call view_corner_libs,slow) $(subst CORNER,slow,$(5))" \
	    $(OPENROAD) flow/scripts/view_sdc.tcl > $(VIEWS_DIR)/$(1)/logs/sdc_$$mode.log 2>&1 \
	    || { echo "views: $(1) $$mode constraints failed, see $(VIEWS_DIR)/$(1)/logs/sdc_$$mode.log"; exit 1; }; \
	done
endef

.PHONY: views views-partition views-top
views: views-partition views-top

views-partition: $(VIEWS_sdm_partition_$(REVISION)_func)
	$(call level_views,sdm_partition,$(VIEWS_sdm_partition_$(REVISION)),$(VIEWS_sdm_partition_$(REVISION)_func),$(VIEWS_sdm_partition_$(REVISION)_shift))

# The top is timed on the partition's models of the same revision
views-top: views-partition $(VIEWS_kearney_sdm_$(REVISION)_func)
	$(call level_views,kearney_sdm,$(VIEWS_kearney_sdm_$(REVISION)),$(VIEWS_kearney_sdm_$(REVISION)_func),$(VIEWS_kearney_sdm_$(REVISION)_shift),$(VIEWS_DIR)/sdm_partition/sdm_partition_CORNER.lib)

# Both revisions' hand-off folders in one command, the base first
.PHONY: views-all
views-all:
	$(MAKE) --no-print-directory views REVISION=base
	$(MAKE) --no-print-directory views REVISION=eco
