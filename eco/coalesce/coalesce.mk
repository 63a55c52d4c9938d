# Coalesce revision: a patched copy of the frozen RTL and testbench

COALESCE_ECO := $(PROJECT_ROOT)/eco/coalesce
COALESCE_DIR := $(BUILD_DIR)/coalesce
COALESCE_TREE := $(COALESCE_DIR)/tree
COALESCE_PATCHES := $(wildcard $(COALESCE_ECO)/rtl.patch $(COALESCE_ECO)/tb.patch)
FROZEN_SOURCES := $(shell find $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb -type f)

# Patched tree
# A patch that does not apply exactly (no fuzz, no reject) stops the build.
$(COALESCE_TREE)/applied: $(FROZEN_SOURCES) $(COALESCE_PATCHES)
	rm -rf $(COALESCE_TREE)
	mkdir -p $(COALESCE_TREE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(COALESCE_TREE)/
	for patch in $(COALESCE_PATCHES); do \
		patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
			-d $(COALESCE_TREE) -i $$patch || exit 1; \
	done
	touch $@

coalesce-tree: $(COALESCE_TREE)/applied

# Editing the patches
# make coalesce-edit copies the patched tree to COALESCE_EDIT, where rtl/ and tb/
# are changed by hand. make coalesce-patch-rtl (or -tb) then writes that folder's
# difference from the frozen files back into rtl.patch (or tb.patch), without
# time stamps so that an unchanged file gives an unchanged patch.
COALESCE_EDIT ?= $(COALESCE_DIR)/edit

coalesce-edit: $(COALESCE_TREE)/applied
	test ! -e $(COALESCE_EDIT) || { echo "$(COALESCE_EDIT) exists, remove it first"; exit 1; }
	mkdir -p $(COALESCE_EDIT)
	cp -r $(COALESCE_TREE)/rtl $(COALESCE_TREE)/tb $(COALESCE_EDIT)/

coalesce-patch-%:
	rm -rf $(COALESCE_DIR)/diff
	mkdir -p $(COALESCE_DIR)/diff/a $(COALESCE_DIR)/diff/b
	cp -r $(PROJECT_ROOT)/$* $(COALESCE_DIR)/diff/a/
	cp -r $(COALESCE_EDIT)/$* $(COALESCE_DIR)/diff/b/
	cd $(COALESCE_DIR)/diff && { LC_ALL=C diff -ruN a/$* b/$* > raw.patch; test $$? -le 1; }
	sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' $(COALESCE_DIR)/diff/raw.patch > $(COALESCE_ECO)/$*.patch

# Synthesis of both levels
# The level makefiles run on the patched sources, with every result under
# COALESCE_DIR. The file lists are the base ones, taken from the tree.
coalesce_files = $(addprefix $(COALESCE_TREE)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(1).json))

COALESCE_FLOW = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/top.mk \
	BUILD_DIR=$(COALESCE_DIR) \
	LANE_RTL='$(call coalesce_files,sge_lane)' \
	TOP_RTL='$(call coalesce_files,sge_top)'

coalesce-lane-synth: $(COALESCE_TREE)/applied
	$(COALESCE_FLOW) lane-synth

coalesce-top-synth: $(COALESCE_TREE)/applied
	$(COALESCE_FLOW) top-synth

# Synthesized lane against the patched RTL, with the scan path shut
COALESCE_LANE_SYNTH := $(COALESCE_DIR)/sge_lane/synth

$(COALESCE_DIR)/sge_lane/prove_synth/proved: $(COALESCE_LANE_SYNTH)/sge_lane.v
	$(call prove_level,sge_lane,$(COALESCE_LANE_SYNTH),$<,$(COALESCE_DIR)/sge_lane/prove_synth,\
		$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt))) $(MACRO_LIBERTY),scan_en: 0,scan_out)

coalesce-lane-prove: $(COALESCE_DIR)/sge_lane/prove_synth/proved

.PHONY: coalesce-tree coalesce-edit coalesce-lane-synth coalesce-top-synth coalesce-lane-prove
