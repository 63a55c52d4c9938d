# Hand-off to chip integration, one set per revision

ifndef TOP_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))top.mk
endif

REVISIONS ?= base coalesce
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

# Layouts and views of each revision
# A later revision keeps the base layout's folders under build/REVISION.
base_LANE_RESULTS := $(BASE_LANE_RESULTS)
base_LANE_VIEWS := $(BASE_LANE_DIR)/abstract
base_TOP_RESULTS := $(BASE_TOP_RESULTS)
base_TOP_VIEWS := $(BASE_TOP_DIR)/views

COALESCE_DIR ?= $(BUILD_DIR)/coalesce
COALESCE_VARIANT ?= coalesce
coalesce_LANE_RESULTS := $(COALESCE_DIR)/sge_lane/results/asap7/sge_lane/$(COALESCE_VARIANT)
coalesce_LANE_VIEWS := $(COALESCE_DIR)/sge_lane/abstract
coalesce_TOP_RESULTS := $(COALESCE_DIR)/sge_top/results/asap7/sge_top/$(COALESCE_VARIANT)
coalesce_TOP_VIEWS := $(COALESCE_DIR)/sge_top/views

handoff_liberty = $(subst _SS_,_$(1)_,$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))) $(MACRO_LIBERTY)
HANDOFF_SDC_SCRIPT := $(PROJECT_ROOT)/scripts/handoff_sdc.tcl
READ_SDC_CHECK := $(PROJECT_ROOT)/scripts/read_sdc_check.py
SDC_SESSION ?= openroad
STA ?= sta

# Top views
# The same script writes the top's Liberty for each corner, with the lanes' view
# of that corner inside, and its abstract LEF.
handoff_top_view = VIEW_DESIGN=sge_top VIEW_CORNER=$(2) VIEW_DIR=$($(1)_TOP_VIEWS) \
	VIEW_LAYOUT=$($(1)_TOP_RESULTS)/6_final.odb VIEW_SPEF=$($(1)_TOP_RESULTS)/6_final.spef \
	VIEW_CLOCK_TREE=1 VIEW_SDC=$(TOP_SDC) SDC_NO_DRIVER=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_BLOCK_LEFS=$($(1)_LANE_VIEWS)/sge_lane.lef VIEW_BLOCK_LIBS=$($(1)_LANE_VIEWS)/sge_lane_$(2).lib \
	$(OPENROAD_EXE) -threads $(TOOL_THREADS) -exit $(VIEW_SCRIPT) \
	> $($(1)_TOP_VIEWS)/view_$(2).log 2>&1 || { tail -n 30 $($(1)_TOP_VIEWS)/view_$(2).log; exit 1; }

# Constraints of one level, mode and corner, resolved to figures and read back
# $(call handoff_sdc,REVISION,LEVEL,DESIGN,MODE,CORNER,BLOCK_LEFS,BLOCK_LIBS)
handoff_sdc = mkdir -p $(@D) && \
	HANDOFF_DESIGN=$(3) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	HANDOFF_NETLIST=$($(1)_$(2)_RESULTS)/6_final.v HANDOFF_SPEF=$($(1)_$(2)_RESULTS)/6_final.spef \
	HANDOFF_SOURCE_SDC=$(PROJECT_ROOT)/constraints/$(3).$(4).sdc HANDOFF_OUTPUT=$@ \
	$(if $(6),HANDOFF_BLOCK_LEFS='$(6)' HANDOFF_BLOCK_LIBS='$(7)') \
	$(SDC_SESSION) -no_init -no_splash -threads 1 -exit $(HANDOFF_SDC_SCRIPT) > $@.log 2>&1 \
	|| { rm -f $@; tail -n 20 $@.log; exit 1; }; \
	grep '^handoff-sdc:' $@.log && \
	$(PYTHON) $(READ_SDC_CHECK) --sdc $@ --top $(3) --netlist $($(1)_$(2)_RESULTS)/6_final.v \
		--liberty $(call handoff_liberty,$(5)) $(7) --sta $(STA) --log $@.read.log \
	|| { rm -f $@; exit 1; }

define revision_rules
$(1)_TOP_VIEW_FILES := $($(1)_TOP_VIEWS)/sge_top.lef $(foreach corner,$(HANDOFF_CORNERS),$($(1)_TOP_VIEWS)/sge_top_$(corner).lib)
$(1)_LANE_VIEW_FILES := $($(1)_LANE_VIEWS)/sge_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$($(1)_LANE_VIEWS)/sge_lane_$(corner).lib)
$(1)_top_RESULTS := $($(1)_TOP_RESULTS)
$(1)_lane_RESULTS := $($(1)_LANE_RESULTS)

$($(1)_TOP_VIEWS)/sge_top.lef $($(1)_TOP_VIEWS)/sge_top_SS.lib &: $($(1)_TOP_RESULTS)/6_final.odb $(TOP_SDC) $(VIEW_SCRIPT) $$($(1)_LANE_VIEW_FILES)
	mkdir -p $($(1)_TOP_VIEWS)
	$$(call handoff_top_view,$(1),SS)

$($(1)_TOP_VIEWS)/sge_top_%.lib: $($(1)_TOP_RESULTS)/6_final.odb $(TOP_SDC) $(VIEW_SCRIPT) $$($(1)_LANE_VIEW_FILES)
	mkdir -p $($(1)_TOP_VIEWS)
	$$(call handoff_top_view,$(1),$$*)

$(HANDOFF_WORK)/$(1)/top/sge_top.%.sdc: $($(1)_TOP_RESULTS)/6_final.v $($(1)_TOP_RESULTS)/6_final.spef \
		$$($(1)_LANE_VIEW_FILES) $(PROJECT_ROOT)/constraints/sge_top.func.sdc $(PROJECT_ROOT)/constraints/sge_top.shift.sdc \
		$(HANDOFF_SDC_SCRIPT) $(READ_SDC_CHECK)
	$$(call handoff_sdc,$(1),top,sge_top,$$(basename $$*),$$(subst .,,$$(suffix $$*)),$($(1)_LANE_VIEWS)/sge_lane.lef,$($(1)_LANE_VIEWS)/sge_lane_$$(subst .,,$$(suffix $$*)).lib)

$(HANDOFF_WORK)/$(1)/lane/sge_lane.%.sdc: $($(1)_LANE_RESULTS)/6_final.v $($(1)_LANE_RESULTS)/6_final.spef \
		$(PROJECT_ROOT)/constraints/sge_lane.func.sdc $(PROJECT_ROOT)/constraints/sge_lane.shift.sdc \
		$(HANDOFF_SDC_SCRIPT) $(READ_SDC_CHECK)
	$$(call handoff_sdc,$(1),lane,sge_lane,$$(basename $$*),$$(subst .,,$$(suffix $$*)))

$(1)_SDC_FILES := $(foreach level,top/sge_top lane/sge_lane,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/$(1)/$(level).$(mode).$(corner).sdc)))

# The top's merged GDS, LEF, Liberty, routed netlist, SPEF and constraints, the
# same for the lane, and a manifest of checksums.
$(HANDOFF_DIR)/$(1)/MANIFEST: $($(1)_TOP_RESULTS)/6_final.gds $($(1)_TOP_RESULTS)/6_final.v $($(1)_TOP_RESULTS)/6_final.spef \
		$($(1)_LANE_RESULTS)/6_final.gds $($(1)_LANE_RESULTS)/6_final.v $($(1)_LANE_RESULTS)/6_final.spef \
		$$($(1)_TOP_VIEW_FILES) $$($(1)_LANE_VIEW_FILES) $$($(1)_SDC_FILES)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/top $(HANDOFF_DIR)/$(1)/lane
	cp $($(1)_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(1)/top/sge_top.gds
	cp $($(1)_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/$(1)/top/sge_top.v
	cp $($(1)_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(1)/top/sge_top.spef
	cp $$($(1)_TOP_VIEW_FILES) $$(filter $(HANDOFF_WORK)/$(1)/top/%,$$($(1)_SDC_FILES)) $(HANDOFF_DIR)/$(1)/top/
	cp $($(1)_LANE_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(1)/lane/sge_lane.gds
	cp $($(1)_LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/$(1)/lane/sge_lane.v
	cp $($(1)_LANE_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(1)/lane/sge_lane.spef
	cp $$($(1)_LANE_VIEW_FILES) $$(filter $(HANDOFF_WORK)/$(1)/lane/%,$$($(1)_SDC_FILES)) $(HANDOFF_DIR)/$(1)/lane/
	cd $(HANDOFF_DIR)/$(1) && find top lane -type f | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $(1), $$$$(wc -l < $$@) files in $(HANDOFF_DIR)/$(1)"
endef

$(foreach revision,$(sort base $(REVISIONS)),$(eval $(call revision_rules,$(revision))))

TOP_VIEW_FILES := $(base_TOP_VIEW_FILES)

.PHONY: top-views handoff
top-views: $(base_TOP_VIEW_FILES)
handoff: $(foreach revision,$(REVISIONS),$(HANDOFF_DIR)/$(revision)/MANIFEST)
