# Saturating counters (release 1.3): patched copies of the released RTL and testbench
#
# The base revision's tree patches rtl/ and tb/; the coalesce revision's
# patches the coalesce tree. A patch that does not apply exactly stops the build.

SATURATE_ECO := $(PROJECT_ROOT)/eco/saturate
SATURATE_TREE := $(BUILD_DIR)/saturate/tree
COALESCE_SATURATE_TREE := $(BUILD_DIR)/coalesce_saturate/tree

apply_patches = for patch in $(1); do \
		patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
			-d $(2) -i $$patch || exit 1; \
	done

SATURATE_PATCHES := $(wildcard $(SATURATE_ECO)/rtl.patch $(SATURATE_ECO)/tb.patch)
COALESCE_SATURATE_PATCHES := $(wildcard $(SATURATE_ECO)/coalesce_rtl.patch $(SATURATE_ECO)/coalesce_tb.patch)

$(SATURATE_TREE)/applied: $(FROZEN_SOURCES) $(SATURATE_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(@D)/
	$(call apply_patches,$(SATURATE_PATCHES),$(@D))
	touch $@

$(COALESCE_SATURATE_TREE)/applied: $(COALESCE_TREE)/applied $(COALESCE_SATURATE_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(COALESCE_TREE)/rtl $(COALESCE_TREE)/tb $(@D)/
	$(call apply_patches,$(COALESCE_SATURATE_PATCHES),$(@D))
	touch $@

saturate-tree: $(SATURATE_TREE)/applied $(COALESCE_SATURATE_TREE)/applied

# The RTL patches come from a list of exact edits, which must give the
# committed patches.
saturate-patches: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_rtl_patches.py --rtl $(PROJECT_ROOT)/rtl \
		--coalesce-rtl $(COALESCE_TREE)/rtl --output $(SATURATE_ECO)

saturate-patches-check: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_rtl_patches.py --rtl $(PROJECT_ROOT)/rtl \
		--coalesce-rtl $(COALESCE_TREE)/rtl --output $(SATURATE_ECO) --check

.PHONY: saturate-tree saturate-patches saturate-patches-check
