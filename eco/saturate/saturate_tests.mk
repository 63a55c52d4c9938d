# Saturating counters (release 1.3): testbench patches and the saturation simulations

# Testbench patches
# They come from a list of exact edits of the frozen testbench and of the
# coalesce tree's, which must give the committed patches.
saturate-tb-patches: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_tb_patches.py --tb $(PROJECT_ROOT)/tb/sge_tb.sv \
		--coalesce-tb $(COALESCE_TREE)/tb/sge_tb.sv --output $(SATURATE_ECO)

saturate-tb-patches-check: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_tb_patches.py --tb $(PROJECT_ROOT)/tb/sge_tb.sv \
		--coalesce-tb $(COALESCE_TREE)/tb/sge_tb.sv --output $(SATURATE_ECO) --check

# Saturation simulation on the RTL
# The run saturate of the patched testbench, with a loader that presets the
# counters by hierarchy, in both revisions. SATURATE_RTL and
# COALESCE_SATURATE_RTL name the rtl/ folder under test, so that the run can be
# pointed at release 1.2's RTL (rtl/ and the coalesce tree's), where it must
# fail.
SATURATE_RTL ?= $(SATURATE_TREE)/rtl
COALESCE_SATURATE_RTL ?= $(COALESCE_SATURATE_TREE)/rtl
SATURATE_SIM_DIR := $(BUILD_DIR)/saturate-sim
SATURATE_RTL_LOADER := $(PROJECT_ROOT)/scripts/saturate_load_rtl.sv
SATURATE_MAX_CYCLES ?= 2000000

# $(call saturate_files,DESIGN_JSON,RTL_DIR,TREE) lists the design's RTL from
# RTL_DIR, then the tree's testbench and the models of macros and cells.
saturate_files = $(PYTHON) -c 'import json, os, sys; \
	print("\n".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' \
	$(1) $(2); \
	ls $(3)/tb/sge_tb.sv $(3)/tb/macros/*.sv $(3)/tb/cells/*.sv $(PROJECT_ROOT)/scripts/cells/*.sv

# $(call saturate_rtl_run,NAME,DESIGN_JSON,RTL_DIR,TREE,LANE_COUNTERS)
define saturate_rtl_run
rm -rf $(SATURATE_SIM_DIR)/$(1)
mkdir -p $(SATURATE_SIM_DIR)/$(1)
{ $(call saturate_files,$(2),$(3),$(4)); echo $(SATURATE_RTL_LOADER); } > $(SATURATE_SIM_DIR)/$(1)/files.f
cd $(SATURATE_SIM_DIR)/$(1) && $(SIMULATE) $(call simulator_threads,$(TOOL_THREADS)) -f files.f --top sge_tb --seed 1 \
	$(call simulator_define,SATURATE_LANE_COUNTERS=$(5)) +test=saturate +max_cycles=$(SATURATE_MAX_CYCLES) \
	+cases=$(PROJECT_ROOT)/tests/cases > simulation.log 2>&1 || { tail -n 30 simulation.log; exit 1; }
grep -E "read across|reads ffffffff after the phase|counts [0-9]+ after" $(SATURATE_SIM_DIR)/$(1)/simulation.log
grep -qx "BENCH PASS" $(SATURATE_SIM_DIR)/$(1)/simulation.log || { tail -n 30 $(SATURATE_SIM_DIR)/$(1)/simulation.log; exit 1; }
endef

saturate-sim-base: $(SATURATE_TREE)/applied $(SATURATE_RTL_LOADER)
	$(call saturate_rtl_run,base,$(PROJECT_ROOT)/designs/sge_top_saturate.json,$(SATURATE_RTL),$(SATURATE_TREE),6)

saturate-sim-coalesce: $(COALESCE_SATURATE_TREE)/applied $(SATURATE_RTL_LOADER)
	$(call saturate_rtl_run,coalesce,$(PROJECT_ROOT)/designs/sge_top_coalesce_saturate.json,$(COALESCE_SATURATE_RTL),$(COALESCE_SATURATE_TREE),7)

saturate-sim: saturate-sim-base saturate-sim-coalesce

.PHONY: saturate-tb-patches saturate-tb-patches-check saturate-sim saturate-sim-base saturate-sim-coalesce
