# The shipped revisions with saturating counters
#
# saturate is the base revision changed and coalesce_saturate the coalesce
# revision changed. Their lanes come from the metal-only change's stage on the
# routed 1.2 lanes (flow/saturate.mk) and never from the flow's own stages.
# Their tops are laid out by the top's flow from the patched RTL, on the base
# floorplan, and keep release 1.0's outline and pins.

RELEASE_REVISIONS := base coalesce
CHANGE_REVISIONS := saturate coalesce_saturate
saturate_START := base
coalesce_saturate_START := coalesce

change_results = $(BUILD_DIR)/$(1)/sge_$(2)/results/asap7/sge_$(2)/$(1)

# Hand-off folders of the changed revisions
saturate_LANE_RESULTS := $(call change_results,saturate,lane)
saturate_LANE_VIEWS := $(BUILD_DIR)/saturate/sge_lane/abstract
saturate_TOP_RESULTS := $(call change_results,saturate,top)
saturate_TOP_VIEWS := $(BUILD_DIR)/saturate/sge_top/views
coalesce_saturate_LANE_RESULTS := $(call change_results,coalesce_saturate,lane)
coalesce_saturate_LANE_VIEWS := $(BUILD_DIR)/coalesce_saturate/sge_lane/abstract
coalesce_saturate_TOP_RESULTS := $(call change_results,coalesce_saturate,top)
coalesce_saturate_TOP_VIEWS := $(BUILD_DIR)/coalesce_saturate/sge_top/views

# The flow's stage databases before routing never exist in a changed
# revision's lane folder (placement is the start's copy). Marked intermediate,
# they are not built as long as the databases after them are newer than what
# the stages would be built from, so that the sign-off and the own checks can
# name the final lane without starting the lane's flow in that folder.
ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
.INTERMEDIATE: $(foreach stage,1_2_yosys.v 2_floorplan.odb 4_cts.odb 5_route.odb,$(LANE_RESULTS)/$(stage)) \
	$(LANE_DIR)/floorplan.mk $(LANE_DIR)/base_floorplan.txt
FROZEN_TOP_START := $(RELEASE_1_0_TOP_DEF)
endif

# Own checks that only a changed revision has
saturate_CHECKS := saturate-gates-base change-paths spare-report-faults
coalesce_saturate_CHECKS := saturate-gates-coalesce change-paths spare-report-faults
REVISION_CHECKS = $($(REVISION)_CHECKS)

# A changed layout keeps its start's cells, so utilization is the start's
# netlist's, judged for base and reported beside the base for coalesce.
saturate_TARGETS_NETLIST := $(BASE_LANE_RESULTS)/1_2_yosys.v
coalesce_saturate_TARGETS_NETLIST := $(BUILD_DIR)/coalesce/sge_lane/results/asap7/sge_lane/coalesce/1_2_yosys.v
ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
TARGETS_LANE_NETLIST := $($(REVISION)_TARGETS_NETLIST)
TARGETS_BASE_LANE_NETLIST := $(if $(filter coalesce_saturate,$(REVISION)),$(BASE_LANE_RESULTS)/1_2_yosys.v)
endif

# Slack of the change's paths in the lane
# The event's path into each counter before and after the change, and the
# saturation path after it, at SS for setup and at FF for hold, one corner a
# session. The start's layout gives the paths before the change.
PATHS_DIR ?= $(OWN_CHECKS_DIR)/change_paths
# The final constraints name an SS library for the ports' driving cell, so
# the FF session reads that library last, after the FF cells have bound.
paths_liberty = $(subst _SS_,_$(1)_,$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))) \
	$(if $(filter FF,$(1)),$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)

# $(call change_paths,LEVEL,STATE,CORNER,RESULTS,EXTRA_LIBERTY,RECORD)
change_paths = mkdir -p $(PATHS_DIR) && \
	PATHS_CORNER=$(3) PATHS_STATE=$(2) PATHS_RECORD=$(6) \
	PATHS_LAYOUT=$(4)/6_final.odb PATHS_SPEF=$(4)/6_final.spef PATHS_SDC=$(4)/6_final.sdc \
	PATHS_LIBERTY='$(call paths_liberty,$(3)) $(5)' PATHS_OUTPUT=$(PATHS_DIR)/$(1)_$(2)_$(3).tsv \
	$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/change_paths.tcl \
	> $(PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 10 $(PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1; }; \
	tail -n 1 $(PATHS_DIR)/$(1)_$(2)_$(3).log

ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
PATHS_START_ROOT := $(if $(filter saturate,$(REVISION)),$(BUILD_DIR),$(BUILD_DIR)/coalesce)
PATHS_START_LANE := $(PATHS_START_ROOT)/sge_lane/results/asap7/sge_lane/$($(REVISION)_START)

change-paths:
	rm -rf $(PATHS_DIR)
	$(foreach corner,SS FF,\
	$(call change_paths,lane,before,$(corner),$(PATHS_START_LANE),$(MACRO_LIBERTY),$(LANE_RESULTS)/eco_connections.tsv) && \
	$(call change_paths,lane,after,$(corner),$(LANE_RESULTS),$(MACRO_LIBERTY),$(LANE_RESULTS)/eco_connections.tsv) && ) true

.PHONY: change-paths
endif
