# Release 1.0 floorplans, built from the release's own commit

RELEASE_1_0_COMMIT := 4b1d4dcabcbd5c862a62db2f255166971bec4c69
RELEASE_1_0_DIR := $(BUILD_DIR)/release-1.0
RELEASE_1_0_TREE := $(RELEASE_1_0_DIR)/tree
RELEASE_1_0_LANE_DEF := $(RELEASE_1_0_DIR)/sge_lane.def
RELEASE_1_0_TOP_DEF := $(RELEASE_1_0_DIR)/sge_top.def

# The frozen checks of the base configurations start from these. A later
# revision is frozen against the base layouts instead.
ifeq ($(REVISION),base)
FROZEN_LANE_START := $(RELEASE_1_0_LANE_DEF)
FROZEN_TOP_START := $(RELEASE_1_0_TOP_DEF)
endif

# Source tree
# The stamp carries the commit id and nothing in the work tree is a
# prerequisite, so the release is extracted and built once.
RELEASE_1_0_STAMP := $(RELEASE_1_0_DIR)/$(RELEASE_1_0_COMMIT).extracted

$(RELEASE_1_0_STAMP):
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_TREE)
	git -C $(PROJECT_ROOT) archive --format=tar --output=$(RELEASE_1_0_DIR)/tree.tar $(RELEASE_1_0_COMMIT)
	tar -xf $(RELEASE_1_0_DIR)/tree.tar -C $(RELEASE_1_0_TREE)
	rm $(RELEASE_1_0_DIR)/tree.tar
	touch $@

# Floorplans, with the release's own make rules
# The top's floorplan needs only the lane's outline and pins, so the lane
# views are written from the lane's floorplan. The base revision is named,
# so that a caller's REVISION does not reach the release tree.
RELEASE_1_0_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_1_0_TREE) \
	REVISION=base LANE_VIEW_STAGE=2_floorplan TOOL_THREADS=$(TOOL_THREADS)
RELEASE_1_0_LANE_LAYOUT := $(RELEASE_1_0_TREE)/build/sge_lane/results/asap7/sge_lane/base/2_floorplan.odb
RELEASE_1_0_TOP_LAYOUT := $(RELEASE_1_0_TREE)/build/sge_top/results/asap7/sge_top/base/2_floorplan.odb

# DEF of a floorplan database, $(call release_def,LAYOUT,DEF)
# The open tools can't read the router's database.
define release_def
printf 'read_db %s\nwrite_def %s\n' $(1) $(2).part > $(2).tcl
$(OPENROAD_EXE) -no_init -exit $(2).tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
test -s $(2).part
mv $(2).part $(2)
endef

$(RELEASE_1_0_LANE_DEF): $(RELEASE_1_0_STAMP)
	$(RELEASE_1_0_MAKE) lane-floorplan > $(RELEASE_1_0_DIR)/sge_lane_floorplan.log 2>&1 \
		|| { tail -n 30 $(RELEASE_1_0_DIR)/sge_lane_floorplan.log; exit 1; }
	$(call release_def,$(RELEASE_1_0_LANE_LAYOUT),$@)

# After the lane's DEF, so that two builds never share the release tree
$(RELEASE_1_0_TOP_DEF): $(RELEASE_1_0_STAMP) $(RELEASE_1_0_LANE_DEF)
	$(RELEASE_1_0_MAKE) top-floorplan > $(RELEASE_1_0_DIR)/sge_top_floorplan.log 2>&1 \
		|| { tail -n 30 $(RELEASE_1_0_DIR)/sge_top_floorplan.log; exit 1; }
	$(call release_def,$(RELEASE_1_0_TOP_LAYOUT),$@)

.PHONY: release-1.0-floorplans
release-1.0-floorplans: $(RELEASE_1_0_LANE_DEF) $(RELEASE_1_0_TOP_DEF)
