# Release 1.3: the metal-only change's revisions beside release 1.2's
#
# saturate is the base revision changed and coalesce_saturate the coalesce
# revision changed. Their layouts come from the change's stage on the routed
# 1.2 layouts (flow/saturate.mk) and never from the flow's own stages.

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
# revision's folders (placement is the start's copy). Marked intermediate, they
# are not built as long as the databases after them are newer than what the
# stages would be built from, so that the sign-off and the own checks can name
# the final layout without starting the flow in those folders.
ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
.INTERMEDIATE: $(foreach stage,1_2_yosys.v 2_floorplan.odb 4_cts.odb 5_route.odb,\
	$(LANE_RESULTS)/$(stage) $(TOP_RESULTS)/$(stage)) \
	$(LANE_DIR)/floorplan.mk $(LANE_DIR)/base_floorplan.txt $(TOP_DIR)/floorplan.mk $(TOP_DIR)/base_floorplan.txt
endif

# Own checks that only a changed revision has
saturate_CHECKS := saturate-gates-base
coalesce_saturate_CHECKS := saturate-gates-coalesce
REVISION_CHECKS = $($(REVISION)_CHECKS)

# A changed layout keeps its start's cells, so utilization is the start's
# netlist's, judged for base and reported beside the base for coalesce.
saturate_TARGETS_NETLIST := $(BASE_LANE_RESULTS)/1_2_yosys.v
coalesce_saturate_TARGETS_NETLIST := $(BUILD_DIR)/coalesce/sge_lane/results/asap7/sge_lane/coalesce/1_2_yosys.v
ifneq ($(filter $(REVISION),$(CHANGE_REVISIONS)),)
TARGETS_LANE_NETLIST := $($(REVISION)_TARGETS_NETLIST)
TARGETS_BASE_LANE_NETLIST := $(if $(filter coalesce_saturate,$(REVISION)),$(BASE_LANE_RESULTS)/1_2_yosys.v)
endif
